release-1.3: clean sign-off of commit 53795af, a change in metal only
=====================================================================

Release 1.3 is commit 53795af. One ``make signoff`` ran in a clean clone of
that commit with an empty ``build/`` (79 minutes on 8 threads, 23:39 to 00:58), and
``make timing-model-compare`` followed on the same layout's views. It built
release 1.2 from commit ea52090 in ``build/base`` with that release's own
scripts and a cleared environment (27 minutes), checked the base against
the released layout, synthesized the revision 1 RTL for sign-off's
comparisons, made the change in metal only with the ECO stage, and then
ran the GDS merge, the hand-off views, the pictures, the sign-off command
in modes func and shift at the slow, typical and fast corners (27 minutes)
and the project's own checks with their bad inputs.

The base
--------

The base's final DEF and netlist matched the checksums of release 1.2's
layout (run release-1.2)::

   cd build/base/src/build/edca/final && sha256sum --check .../flow/base.sha256
   edca.def: OK
   edca.v: OK

Three other builds of ea52090 on this machine, each from an extraction of
the commit with a cleared environment, gave the same two files (run
release-1.3-a and two in working trees). The ECO'd DEF of this run is the
same file as that of release-1.3-a (sha256 0fa5daed...).

Sign-off
--------

::

   PASS  slack        39 of 39 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 498 s
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  frozen       6 of 6 items passed, 564 s
   OPEN  mutants      1 of 2 items passed, 947 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   PASS  lvs          12 of 12 items passed, 1413 s
   PASS  drc          3 of 3 items passed, 1452 s
   PASS  rtl          7 of 7 items passed, 1596 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN edca (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
   figures: bench_phy_util_pct=100 synth_cells=51109 die_area_um2=3.9997e+06 ... power_mw=11.144 period_ns=8.333 setup_slack_ns=0.62478 hold_slack_ns=0.077494

``lock`` had nothing to compare in the clone's folder, and CI compares the
limits. The kit's extra DRC rules were left out, as before. The mutation
check's row in ``signoff/pending`` keeps its 'tool:' reason: every proof
of a survivor still ran under a 20 s CPU limit (run mutants-5).

The frozen check compared the final layout with the base's final DEF and
kept base layers (cells, places and fill), ports, pins, pin order, outline
and clock trees, with no entry under ``except``:

============== =====
figure         value
============== =====
cells_added    0
cells_removed  0
cells_resized  0
cells_moved    0
nets_rerouted  40
============== =====

``equiv`` proved every register's next state, clock and reset and all 177
outputs of the ECO'd netlist equal to the resynthesized revision 1 RTL,
``rtl`` matched it to the RTL (23 of 32,701 points on random cycles, as in
release 1.2), and ``gatesim`` ran the extended bench, with the contention
run's ``TX_HOLD`` checks and the idle run's revision, on the synthesized
and the final netlist from three random starts and from all ones.

The change
----------

The ECO stage wired 12 spares and routed the 34 nets whose pins changed
again, with no violation from the router and none from ``check_antennas``.
By kind and region (the groups' regions as in the integration notes):

======================== ====================================== =========================
region                   cells used                             job
======================== ====================================== =========================
``csr_regs`` g40         ``sdfrbp_1``, ``mux2_1``, ``nand2_1``, hold flop and its mux,
                         ``buf_4``                              grant gate term, driver
``csr_regs`` g46         ``nor2_1``, ``nand2_1``, ``buf_4``     ``CTRL`` read term
``contention_arbiter``   ``nor2_1`` (2), ``inv_2``              into ``rdata[1]``
g74
``contention_arbiter``   ``inv_2``, ``o21ai_1``                 into ``rdata[24]``
g70
======================== ====================================== =========================

``make check-spare-cells`` with the edits passed, and 1,428 spares are left
(the table by kind is in the integration notes).

The worst paths through the new nets, in the ECO stage's timing with
sign-off's wire RC:

=============================================== ========== ========== ========== ==========
path                                            setup slow setup slow hold fast  hold fast
                                                func       shift      func       shift
=============================================== ========== ========== ========== ==========
``axil_araddr[6]`` to ``rdata[24]`` (STATUS)    +1.327     +33.629    +0.549     +0.560
``axil_araddr[6]`` to ``rdata[1]`` (CTRL)       +1.403     +33.705    +0.374     +0.374
``axil_awaddr[2]`` to the hold flop             +4.898     +37.201    +0.239     +0.239
``slot_en`` and the hold flop to the grant gate +5.037     +45.454    +0.516     +0.516
=============================================== ========== ========== ========== ==========

In ns; the hold figures start at ``u_sb.cnt_ba_dropped[1]`` for
``rdata[1]``, at ``axil_arvalid`` for ``rdata[24]`` and at the hold flop
itself for the last two rows. The stage read the whole block at +0.571 ns
of setup at slow and +0.077 ns of hold at fast before and after the change.

.. image:: edca_spares.png

The spare cells over the routed clock nets of this layout: spares in
yellow, the 12 that the change uses in green and its new nets in white.

Against release 1.2
-------------------

=============================================== ============= =============
figure                                          release-1.2   release-1.3
=============================================== ============= =============
setup slack, func, slow                         +0.625 ns     +0.625 ns
setup slack, shift, slow                        +0.859 ns     +0.859 ns
setup slack, typical, fast                      +2.432, +3.212 +2.432, +3.212
hold slack, fast (func and shift)               +0.077 ns     +0.077 ns
hold slack, slow                                +0.322 ns     +0.322 ns
power in the workload                           11.144 mW     11.144 mW
static IR drop                                  0.075%        0.075%
die area                                        3,999,708 um2 3,999,708 um2
cell area                                       1,240,059 um2 1,240,059 um2
placed cells                                    65,990        65,990
wire length                                     4,693,220 um  4,696,554 um
vias                                            537,624       537,787
clock skew (sign-off)                           0.480 ns      0.480 ns
timed endpoints                                 55,734        55,738
line and branch coverage                        97.24, 92.96% 97.25, 92.99%
mutants caught                                  22 of 30      22 of 30
cells after synthesis (buffers and ties aside)  48,145        47,699
=============================================== ============= =============

The layout is release 1.2's but for the 12 spares, the three moved pins and
3,334 um of new wire. The synthesized netlist that sign-off compares with
is the revision 1 RTL's, which synthesis maps into 446 fewer cells than
release 1.2's netlist; equivalence holds between the two all the same.

Earlier try
-----------

The first clean run, of 1cb831c (run release-1.3-a), failed three checks::

   SIGNOFF FAIL edca (not signed off): 25 passed; failed: gatesim, size, equiv; open: mutants; ...
   synth/build error files.synth: there is no file build/edca/synth/edca.v

A release in metal only builds its layout from the base, so nothing in
``make all`` built this checkout's synthesized netlist; 53795af names
synthesis in ``make all``. Its other 25 checks passed on the same ECO'd
layout as this run's.

Own checks
----------

Every own check passed on the release layout and every bad input failed
as it should, the spare-cell check with the release's edits and its four
ECO cases among them:

=============================== ===========================================
check                           release-1.3
=============================== ===========================================
clock trees, slow               core_clk and csr_clk 2.189 to 2.648 ns, skew
                                0.458 ns; phy 0.067 ns, dma 0.509 ns
hold-fix cells                  1.95% of cell area (macro 0.92, crossing
                                0.17, scan 0.39, other 0.47)
idle / sustained power          11.4% (1.028 / 8.982 mW, standard cells)
flops behind clock gates        99.4% (58 of 10,157 run in idle)
synchronizer stages apart       37.3 um at most
scan shift                      all 26 chains of the base
spare cells                     pass: 12 used as the edits list them,
                                1,428 tied and open
=============================== ===========================================

Timing models
-------------

``make timing-model-compare`` on the same layout's hand-off views (14
minutes after the sign-off run) passed at every corner: the models match
the flat block within 9 ps at slow, 8 ps at typical and 5 ps at fast (the
largest on the AXI4-Lite inputs), against 5, 7 and 6 ps in release 1.2.
The six rows that the check bounds rather than matches (``phy_cca`` and
the resets, timed by ``set_max_delay``) were within their bounds.
