Layout stages on a stand-in netlist
===================================

The clock tree, repair, routing, ECO, fill, stream and hand-off stages were
first run end to end on a stand-in netlist, before the last three units had
landed. Their empty modules were filled with registers and logic of about
the planned size, so the netlist had all eight SRAMs, the four clocks and
20 clock gates (5,784 flops, 55,000 cells). The die came out at
2,279.5 x 1,624.9 um. The figures only show that each stage works and what
it costs. Times are for 8 threads.

======== ======================================== ================================
stage    result                                   slow setup / fast hold (ns)
======== ======================================== ================================
cts      csr_clk 1.22 to 1.26 ns, core_clk 1.28   -1.145 / -0.169 (ideal to built)
         to 1.51 ns by the builder; 1 minute
repair   353 hold cells, 5,253 um2 (0.50%)        +0.050 / +0.054
groute   4,741 gcell edges over the adjusted      +0.210 / +0.066
         capacity, none over the real tracks;
         116 hold cells, 110 diodes
droute   0 violations after 2.5 minutes           -0.233 / +0.023 (extracted)
eco      59 hold buffers, 11 resized, 2,209 nets  +0.245 / +0.080 (extracted)
         routed again, 0 violations
final    1,979,822 um2 with macros (57%)          +0.245 / +0.080
======== ======================================== ================================

The clock trees met the plan's budgets at the slow corner with derates
included: core_clk and csr_clk together from 1.116 to 1.584 ns (skew
0.468 ns), phy_clk 0.697 to 0.835 ns and dma_clk 0.673 to 0.931 ns.

The setup miss after detailed routing was a recovery path from
``u_rst_core`` to the payload buffers' flops, through a chain of 25 small
buffers that placement had laid for slew. Global-route estimates read it
0.4 ns better than extraction did. Repair on the extracted wires in the
ECO stage closed it. The real netlist is expected to show the same reset
fan-out, so ``make final ROUTED_STAGE=eco`` is the normal way to the final
stage until the gap is closed earlier.

Not checked here: sign-off, DRC and LVS of the GDS. The single-corner
hand-off sessions, which read the constraints without input drivers and
with scan_en held at 0, gave -0.021 ns of hold at the fast corner on the
routed database before the ECO, where the flow's sessions gave +0.023 ns;
the path was not looked at.
