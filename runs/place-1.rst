place-1: first placement of the complete netlist
================================================

The complete RTL at NUM_VIF = 6 (commit 978eada) was synthesized, floored,
gridded, swapped to scan flops, placed and stitched, with the functional
constraints, 5% derates and the setup uncertainty in, at the slow corner
with ideal clocks.

==================== ==========================================
figure               value
==================== ==========================================
cells, flops         47,791 without buffers and ties, 10,126 flops
die                  2,361.1 x 1,689.2 um, core 30 um inside
utilization          53.00% for the netlist at scan size, 54.37% placed
channels A, B, C     90.19, 90.19, 81.56 um
placement overflow   0.099
setup WNS            core_clk +0.710, csr_clk +1.906, phy_clk +2.919, dma_clk +2.193 ns
hold WNS             -0.699 ns before the trees (repaired after them)
scan chains          18 core_clk (412 to 422), 4 csr_clk, 3 dma_clk, 1 phy_clk
==================== ==========================================

Setup met every period at placement, so no RTL change was needed for
timing before the trees. The earlier synthesis estimate of -1.66 ns had come
from an assembler that was replaced before this run. The placed-design
check passed after it was made to count the netlist at scan size (it had
read 52.16% from placed instances alone, since placement replaces the
synthesis buffers).
