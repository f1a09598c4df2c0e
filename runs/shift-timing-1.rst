shift-timing-1: hold between the clock trees in shift mode
===========================================================

The shift constraints used to cut hold, and bound setup by 8.333 ns, on
every path between core_clk and phy_clk and between core_clk and dma_clk,
as the functional constraints do for the asynchronous clocks. In shift the
tester drives one 20 MHz clock on all four clock pins with the same edges,
so those paths are synchronous there and their hold depends on how far the
trees' insertion delays differ. The core_clk tree is the slowest (2.31 ns
mean arrival at the slow corner, against 1.72 ns for dma_clk and 1.33 ns
for phy_clk), so the tight checks run from the phy_clk and dma_clk trees
into core_clk.

Commit 085a6d8 takes the eight crossing exceptions out of the shift
constraints. The remaining shift exceptions each have a reason that holds
while shifting: ``phy_cca`` reaches only the D input of its synchronizer's
first stage, which the scan mux leaves unread, and the tester holds the
reset pins deasserted while the resets bypass their synchronizers. No
exception between flops of one clock was added. A structural exception
would need an endpoint that is not a scan flop, but the routed netlist has
10,133 flops, all of them sg13g2_sdfrbp cells, and the scan stage's chain
table lists all 10,133. Every miss below is therefore on a scan flop whose
D input a capture would read.

Timing the old layout
---------------------

The routed layout of release 1.0, commit 7e0d658 (run signoff-4) was timed again with
``signoff run --only timing``: run so-before with the old shift constraints
and so-after-1 with the new ones, on the same extraction. Per clock pair,
OpenSTA read the routed netlist with the sign-off command's parasitics, the
slow Liberty for setup and the fast one for hold. The timing check now
fails only on shift hold, at every corner::

   fail hold/shift/slow_1p08V_125C: -0.59731 ns (at least 0), u_phy.rel_gray[0]$_DFFE_PN0P_/Q
        to u_phy.g_rel_sync[0].u_sync.stages[0]$_DFF_PN0_/D; 63 of 20900 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.40426 ns (at least 0), ...; 98 of 20900 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.306 ns (at least 0), ...; 128 of 20900 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

At the fast corner, all 128 misses are D inputs of core_clk synchronizer
first stages: 7 from phy_clk (the release pointer ``u_phy.rel_gray``, the
receive and done toggles) and 121 from dma_clk (the descriptor, request and
completion FIFOs' write pointers and the payload buffers' commit
pointers). Each is a flop-to-flop path with no logic, launched 0.3 to
0.5 ns ahead of its capture clock at the fast corner.

=================== ========== ============================ ============================
clock pair          check      before (so-before)           after (so-after-1)
=================== ========== ============================ ============================
phy_clk to core_clk hold, fast cut                          -0.306 ns, 7 endpoints miss;
                                                            ``u_phy.rel_gray[0]`` to
                                                            ``u_phy.g_rel_sync[0]``
                                                            ``.u_sync.stages[0]/D``
dma_clk to core_clk hold, fast cut                          -0.220 ns, 121 miss;
                                                            ``u_dma.u_desc_fifo.wr_gray[0]``
                                                            to its ``g_wr_sync[0]`` first
                                                            stage
core_clk to phy_clk hold, fast cut                          +0.507 ns, ``u_phy.wr_gray[4]``
                                                            to ``g_wr_sync[4]`` first stage
core_clk to dma_clk hold, fast cut                          +0.344 ns, ``u_pbuf0.rd_gray[0]``
                                                            to ``g_rd_sync[0]`` first stage
csr_clk to core_clk hold, fast +0.284 ns                    +0.284 ns
core_clk to csr_clk hold, fast +0.025 ns                    +0.025 ns
all pairs           hold, slow cut (worst shift +0.076)     -0.597 ns, 63 miss (phy to core)
all pairs           hold, typ  cut (worst shift +0.059)     -0.404 ns, 98 miss (phy to core)
phy_clk to core_clk setup,     bound 8.333 ns               +47.85 ns (``u_phy.done_toggle``)
                    slow
dma_clk to core_clk setup,     bound 8.333 ns               +47.33 ns (descriptor FIFO data)
                    slow
core_clk to phy_clk setup,     bound 8.333 ns               +43.72 ns (PHY FIFO data)
                    slow
core_clk to dma_clk setup,     bound 8.333 ns               +45.98 ns (completion FIFO data)
                    slow
shift, worst        setup,     +1.168 ns (``rst_dma_n``,    +1.168 ns, unchanged
                    slow       reset bound)
=================== ========== ============================ ============================

csr_clk has no path to or from phy_clk or dma_clk, and neither has a path
to the other. The setup figures per pair are for flop-to-flop paths; the
reset pins keep their 8.333 ns bound and still set the worst shift setup.

Repair in the flow
------------------

The repair stage reads the functional constraints with scan_en and
test_mode left free, so it already repaired shift paths inside each tree
but never saw hold between the trees. Commit 9f9668a adds a second hold
pass to ``flow/repair.tcl``: it takes off the functional crossing
exceptions, reads ``constraints/shift.sdc`` over the rest, repairs hold
with the same margin at all three corners and reads the functional
constraints back. The Makefile gives the stage the shift constraints and
counts them among its inputs.

The changed stage was run on a copy of the release's clock-tree database
(the flow's own placement parasitics, no routing)::

   # shift, before its hold repair
   slow  setup_wns    1.117 setup_tns      0.000 hold_wns   -0.790 hold_tns    -33.196
   fast  setup_wns    5.284 setup_tns      0.000 hold_wns   -0.531 hold_tns    -43.639
   # shift, after its hold repair
   slow  setup_wns    1.117 setup_tns      0.000 hold_wns    0.139 hold_tns      0.000
   fast  setup_wns    5.284 setup_tns      0.000 hold_wns    0.051 hold_tns      0.000
   # legal placement
   slow  setup_wns    0.930 setup_tns      0.000 hold_wns    0.139 hold_tns      0.000
   shift hold cells 337, 5180.1 um2

The second pass found 166 endpoints and added 337 hold cells (0.44% of the
standard-cell area), and functional setup at the slow corner went from
+0.953 to +0.930 ns after legal placement. ``scripts/hold_area.py`` on the
netlists before and after puts the stage's hold cells at 1.80% and 2.22%:
crossing 0.00 to 0.22% (+168 cells), other 0.51 to 0.73% (+163), scan +3
and macro +4. Traced to their loads, all but about 20 of the new cells end
on D inputs of core_clk synchronizer first stages, so the "other" share is
crossing hold that the script could not trace to a launching flop.

Not checked
-----------

The repaired database was not routed, so the figures above are the flow's
estimate and not sign-off's. The next full layout must show shift hold met
at every corner, the synchronizers still clean in the crossings check with
delay cells between their stages and the foreign flop, and the hold-fix
area within its limit. Functional timing was only compared at the repair
stage. No capture mode is timed: the D-input checks that the shift mode
carries stand in for capture at the test clock.
