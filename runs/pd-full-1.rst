First routed layout of the committed netlist
============================================

The netlist of ``make scan_stitch`` at NUM_VIF = 6 with 26 scan chains
(10,126 flops, 47,791 cells without buffers, ties and macros) was taken
through every stage after placement to the final GDS and the hand-off
views. The tree stage built all clocks in one call and padded csr_clk's
root with five ``sg13g2_buf_8``, which moved csr_clk's mean insertion at the
registers from 1.614 to 2.065 ns against core_clk's 2.041 ns. The whole
pass took 25 minutes on 8 threads, 30 seconds of it in detailed routing.

======== ============================================ =================== ==================
stage    result                                       slow setup (ns)     hold slow/typ/fast
======== ============================================ =================== ==================
place    after stitching, ideal clocks                +0.710              -0.699 (all)
cts      builder: core_clk 1.65 to 2.02 ns,           +0.440              -0.520/-0.347/-0.260
         csr_clk 1.51 to 1.56 ns before the pads
repair   769 hold cells, 11,975 um2 (1.01%)           +0.933              +0.126/+0.087/+0.051
groute   111 gcell edges over the adjusted capacity   +0.985              +0.175/+0.099/+0.063
         by 139 tracks, none over the real tracks;
         289 hold cells (2,480 um2), 59 diodes
droute   0 violations                                 +1.090 (extracted)  +0.070/+0.037/+0.010
final    2,109,989 um2 with macros, 56%               +1.090              +0.070/+0.037/+0.010
======== ============================================ =================== ==================

The hold cells come to 1,058 and 14,455 um2, 1.2% of the standard-cell
area of 1,199,700 um2, against the plan's 8%. The flow's figures include
its own extra 0.1 ns of hold at the SRAM clock pins.

Sign-off was run on this layout for placement, grid, antenna, routing,
slack, clocks and electrical:

=========== ====== ===========================================================
check       result note
=========== ====== ===========================================================
slack       pass  42 items; setup 0.776 ns, hold 0.007 ns at the worst
clocks      pass  28 items, clock slew and port registers included
routing     pass  6 items
placement   pass
grid        pass
antenna     pass
electrical  fail  ``port_buffers``: 238 ports meet logic with no buffer
=========== ====== ===========================================================

Two things were changed for the next run.

* An SRAM clock pin hangs straight on its clock gate, so nothing holds it
  near the flops of its clock. Each SRAM clock pin now gets
  ``sg13g2_buf_2`` in front of it until it is within 0.3 ns of the mean of
  its own clock's flops, as the plan allows. In pd-full-2 this took two
  buffers, so the pins were close already.
* No stage buffered the ports. The repair stage now runs ``buffer_ports``
  before its first repair.

With core_clk's SRAM pins included, core_clk and csr_clk together spread
from 1.340 to 2.008 ns at the slow corner with derates (0.668 ns). The
plan's 0.6 ns was not checked on flops alone here; sign-off's clock checks
passed.
