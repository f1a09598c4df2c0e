Routed layout with balanced roots, SRAM pins and port buffers
=============================================================

The same placed netlist as pd-full-1 (NUM_VIF = 6, 26 chains, 10,126
flops) was taken again from the clock tree to the hand-off views with the
two changes that run named: every SRAM clock pin held within 0.3 ns of its
own clock's flops, and ``buffer_ports`` in the repair stage.

======== ============================================ =================== ==================
stage    result                                       slow setup (ns)     hold slow/typ/fast
======== ============================================ =================== ==================
cts      5 root pads on csr_clk (mean 2.065 against   +0.440              -0.557/-0.356/-0.260
         core_clk's 2.041 ns), 2 SRAM pin pads
repair   226 input and 199 output buffers;            +0.922              +0.260/+0.123/+0.051
         748 hold cells, 11,837 um2 (1.00%)
groute   397 gcell edges over the adjusted capacity   +1.013              +0.239/+0.127/+0.064
         by 649 tracks, none over the real tracks;
         251 hold cells (2,292 um2), no antenna fault
droute   0 violations                                 +1.094 (extracted)  +0.222/+0.125/+0.067
final    2,114,399 um2 with macros, 56%               +1.094              +0.222/+0.125/+0.067
handoff  one session a corner, no input drivers       +1.094              +0.212/+0.125/+0.066
======== ============================================ =================== ==================

Hold cells came to 999 and 14,129 um2, about 1.2% of the standard-cell
area. Setup repair ahead of hold repair costs about 0.1 ns of hold at every
corner, which the hold pass then buys back. Against pd-full-1 the worst
hold at the fast corner after routing rose from +0.010 to +0.067 ns with 59
fewer hold cells.

Clock insertion at the final stage, from the timer with derates included
(early 0.95, late 1.05):

==================== ======= ============== ===========
clocks               corner  insertion (ns) spread (ns)
==================== ======= ============== ===========
core_clk and csr_clk slow    1.353 to 2.006 0.653
core_clk             slow    1.353 to 1.986 0.633
csr_clk              slow    1.732 to 2.006 0.274
phy_clk              slow    1.015 to 1.151 0.136
dma_clk              slow    1.065 to 1.582 0.517
core_clk and csr_clk typical 0.891 to 1.297 0.406
core_clk and csr_clk fast    0.617 to 0.886 0.269
==================== ======= ============== ===========

Insertion stays within the plan's 2.7 ns. The group spread of 0.653 ns at
the slow corner is over the plan's 0.6 ns as the timer reads it, with the
derates. The tree builder's own figures, without derates, were 1.650 to
2.023 ns for core_clk and 1.507 to 1.560 ns for csr_clk before the pads.
On the extracted wires the earliest core_clk pins are ``u_seqno``'s SRAM
clock (1.35 ns early, 1.50 ns late) and about a dozen flops between 1.3
and 1.5 ns; 7,500 of the 7,600 pins lie between 1.5 and 2.0 ns. The SRAM
pin was within 0.3 ns on placement estimates and fell 0.39 ns behind the
flops' mean once routed, so the stage's estimate of that net is short.

Sign-off on this layout, for the checks that a layout change touches:

=========== ====== =============================================================
check       result note
=========== ====== =============================================================
slack       pass   42 items; worst setup 0.964 ns (func, slow), worst hold
                   0.061 ns (func and shift, fast)
clocks      pass   28 items; latency 1.957 ns, skew 0.290 ns, clock slew
                   141 ps at typical, port skew 0.120 ns
electrical  pass   19 items, port buffers included
routing     pass   6 items
antenna     pass
=========== ====== =============================================================

Sign-off's own clock skew figure is 0.290 ns. How it is measured was not
looked into, so the plan's group limit is still taken from the timer's
spread above, which misses it by 0.053 ns. Not run here: DRC and LVS of the GDS, power and
drop, and the logic and function groups. The ECO stage was not needed on
this layout, which met timing without it, so it has not run on this design.
