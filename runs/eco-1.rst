eco-1: revision 1 in metal only on the released layout
======================================================

We made the change of revision 1 (``CTRL.TX_HOLD`` and the revision in
``STATUS``) on the routed layout of release 1.2 in a scratch folder, with
the ECO stage's first edits (``flow/eco/tx_hold.tcl``) on commit fbb958e,
and ran sign-off's logic, gate-level and RTL checks on the result. The base
was the layout of run release-1.2 itself (final DEF sha256 05a52adb...,
netlist 686c1b93...). Two later builds of commit ea52090 from a clean
extraction, on this machine with 8 threads in about 30 minutes each, gave
the same two checksums.

Edits and routing
-----------------

The edits wire twelve spares of groups g40, g46, g74 and g70, cut the hold
flop's ``RESET_B`` from its tie to the csr reset, and move two pins of
existing cells: the grant gate's NAND3 input and the ``D`` pins of
``rdata[1]`` and ``rdata[24]``. The stage destroyed the wires of the 34
nets whose pins changed (17 new nets, the tie nets, the old next-state and
decode nets) and routed them again incrementally. Detailed routing took 5 s
and ended with no violation, and ``check_antennas`` found none. The flow's
timing on its own extraction was unchanged within 2 ps::

   # release base, extracted
   slow  setup_wns    0.934 ... hold_wns    0.292
   fast  setup_wns    3.173 ... hold_wns    0.101
   # after the change, extracted
   slow  setup_wns    0.936 ... hold_wns    0.293
   fast  setup_wns    3.173 ... hold_wns    0.101

The worst paths through the new nets, in the flow's timing:

=============================================== ============ ============
path                                            slow setup   fast hold
=============================================== ============ ============
``axil_araddr[6]`` to ``rdata[24]`` (STATUS)    +1.762 ns    +0.602 ns
``axil_araddr[6]`` to ``rdata[1]`` (CTRL)       +1.848 ns    +0.393 ns
``axil_awaddr[2]`` to the hold flop             +5.015 ns    +0.240 ns
``slot_en`` and the hold flop to the grant gate +5.275 ns    +0.542 ns
=============================================== ============ ============

Shift mode gave the same hold figures and 34 ns or more of setup.

Sign-off
--------

``signoff run --only frozen,equiv,structure`` and ``--only rtl,gatesim``
on that layout, with the synthesized netlist of the revision 1 RTL
(43a9c70)::

   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  frozen       6 of 6 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 228 s
   PASS  rtl          (10107 of 10130 registers' next states proved, 23 points on
                       random cycles, 0 differences in 64 runs of 20000 cycles)

The frozen check kept base layers, ports, pins, pin order, outline and
clock trees with no entry under ``except``, and gave cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 39.
Equivalence proved all 10,182 registers' next states and 177 outputs of the
ECO'd netlist equal to the resynthesized RTL, the hold flop paired with
``u_csr.cfg_tx_hold`` although it keeps its spare name. The gate-level
runs are the extended bench (the contention run with ``TX_HOLD``).

``make check-spare-cells`` with the edits passed: 12 spares used (3
``nor2_1``, 2 ``nand2_1``, 2 ``inv_2``, 2 ``buf_4`` and one each of
``mux2_1``, ``o21ai_1`` and ``sdfrbp_1``), 1,428 left, and no unit gate
lost its last spare flop.

Not run here: timing, power, IR, DRC, LVS and the rest of sign-off, which
the release run covers.
