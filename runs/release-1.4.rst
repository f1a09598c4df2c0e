release-1.4: clean sign-off of commit 9a17d12, the 140 MHz grade beside release 1.3
===================================================================================

Release 1.4 is the 140 MHz speed grade (level ``edca140``) at commit 9a17d12.
We cloned that commit into an empty folder, linked ``build/`` to an empty
cache folder, and started ``make signoff`` (release 1.3) and ``make
edca140-signoff`` side by side at 18:09, each on the flow's 8 threads. They
ended at 18:57 and 18:56 (48 and 47 minutes). Each builds its level from
nothing, runs the sign-off command with ``--record`` and then the
project's own checks with their bad inputs. ``make timing-model-compare``
for both levels, ``make edca140-check-pins``, ``edca140-phy-latency``,
``edca140-path-classes`` and ``edca140-insertion-delays`` followed on the
same build.

Layouts
-------

=========================== ======================= ====================================
file                        sha256 (first 16)       same as
=========================== ======================= ====================================
edca140 ``final/edca.def``  c610f4d3c9e0c2f2        run eco-140-2 after the review's
                                                    changes (working checkout)
edca140 ``eco/edca.def``    49ccf8196c3bd87c        run eco-140-2, both builds
edca140 ``final/edca.v``    df0bd2f71aea002c        the netlist of the checks after the
                                                    review
edca ``final/edca.def``     0fa5daedc07c63f8        release-1.3, release-1.3-check
=========================== ======================= ====================================

The grade's build is the layout that run eco-140-2 describes, so its
figures there hold for this release. ``runs/signoff.csv`` and the four
pictures of each level came out the same bytes as committed.

Sign-off
--------

The 140 MHz grade::

   PASS  slack        39 of 39 items passed, 443 s
   PASS  corners      12 of 12 items passed, 444 s
   PASS  gatesim      24 of 24 items passed, 591 s
   PASS  ir           2 of 2 items passed, 874 s
   OPEN  mutants      1 of 2 items passed, 990 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent); ...
           [open: tool: the mutation check's proofs ru...
   PASS  clocks       28 of 28 items passed, 1028 s
   PASS  lvs          12 of 12 items passed, 1089 s
   PASS  drc          3 of 3 items passed, 1114 s
   SIGNOFF OPEN edca140 (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Release 1.3::

   OPEN  mutants      1 of 2 items passed, 1057 s
   SIGNOFF OPEN edca (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt,
   levels, faults, record

In both runs every proof of the mutation check ran under ``--cpu=20`` (51
commands) and every spread run under ``--cpu=29`` (13), as the pending rows
say. The lock check had nothing to compare in the clone, which has no
locked copy beside it; ``signoff lock`` in the working checkout at this
commit gave ``LOCK PASS`` (0 of 35 locked files missing or changed).

================================ ============================== ===================
figure                           edca140, release-1.4            limit
================================ ============================== ===================
setup, func, slow / typ / fast   +0.079 / +1.674 / +2.343 ns     >= 0
setup, shift, slow / typ / fast  +2.249 / +4.647 / +5.970 ns     >= 0
hold, both modes, slow / typ /   +0.314 / +0.169 / +0.089 ns     >= 0
fast
IR drop                          0.14%                           3%
power in the workload            12.47 mW
coverage, lines and branches     97.3%, 93.1%                    90%, 90%
mutants                          22 of 30, 17 of 20              26 of 30, 14 of 20
================================ ============================== ===================

Release 1.3 read setup +0.625 ns and hold +0.077 ns, as in release-1.3.

Own checks
----------

Every own check passed at both levels, and each of the 24 bad-input cases
of each level failed or passed as it should. The grade's:

============================== ============================================== ===============
check                          edca140                                        limit
============================== ============================================== ===============
clock trees, sign-off's        latest register 2.685 ns (u_pbuf2's capture    2.7 ns, 0.6 ns
parasitics                     flop), skew 0.351 ns, 0.589 ns with the SRAM
                               clock pins; phy_clk 0.146, dma_clk 0.286 ns
payload B_CLK leads            0.545, 0.510, 0.563, 0.589 ns                  0.50 to 0.60 ns
hold-fix cells                 1.95% (macro 0.90, crossing 0.14, scan 0.57,   8%
                               other 0.34)
idle / sustained power         11.5% (1.16 / 10.04 mW)                        15%
flops behind clock gates       99.4%                                          85%
synchronizer stages            38.3 um apart at most                          50 um
BlockAck on the routed         8 of 8 words by core cycle 8 in all 7          8 cycles
netlist
grant, layout's part           1.729 ns                                       3.57 ns
BlockAck word 1, layout's      1.495 ns
part
outline and pins               equal to release 1.3's                         equal
timing models                  within 4 ps (slow, typical), 2 ps (fast)       10 ps
============================== ============================================== ===============

Release 1.3's clock-tree check now reads its sign-off run's parasitics too:
latest register 2.643 ns, skew 0.460 ns and 0.530 ns with the SRAM clock
pins (2.648, 0.458 and 0.531 ns on the hand-off's extraction in
release-1.3). Its BlockAck check on the routed netlist also gives cycle 8
in all 7 responses, and its timing models match the flat block within
9 ps at slow, 8 ps at typical and 5 ps at fast, as in release-1.3.

Worst paths by class
--------------------

From ``make edca140-path-classes`` on this run's parasitics, setup at slow
and hold at fast, worst slack in ns:

================================ ======= ======= ===================================================
class                            setup   hold    worst setup path
================================ ======= ======= ===================================================
payload buffer read              0.079   2.040   u_pbuf1 B_DOUT[4] to rd_data[4]
other SRAM read                  0.900   1.690   u_bitmap A_DOUT[0] to rdata[0]
payload buffer read data onward  2.785   0.169
payload buffer inputs            1.133   0.182
clock-gate enable                0.417   0.226   g_cfg[18] cfg_toggle to a VIF gate
AXI4-Lite input port             0.636   0.121   axil_araddr[3] to u_csr.rdata[20]
receive status input port        0.446   0.067   rxs_valid to the core gate
scan input port                  3.179   0.049
csr_clk to core_clk              0.417   0.146
every endpoint                   0.079   0.049
================================ ======= ======= ===================================================

Not checked
-----------

The kit's extra DRC rules did not run, as in earlier releases. The grade's
trees keep 10 to 15 ps of margin on sign-off's parasitics (run eco-140-2).
The mutation check stays open at both levels for the reason its rows give.
