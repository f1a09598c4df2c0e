# SARAYA-EDCA: the specification's limits for the flat block edca at its
# 140 MHz speed grade (IHP SG13G2). The function, interfaces, outline and
# every other target are those of the 120 MHz part; core_clk and csr_clk are
# faster, and the chip's port budgets are kept in ns.

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode: 140 MHz core, 70 MHz csr (1:2 with core), 80 MHz phy, 100 MHz dma
# setup uncertainty 3% of each period, rounded up; hold uncertainty 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.215]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.429]

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "dma_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift: 20 MHz on all four clock pins

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets in functional mode, as for the 120 MHz part

[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "rxs_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# the PHY is never starved once a PPDU has started
[[goal]]
figure = "bench_phy_util_pct"
min = 100

# the chip's allocation for the block, as for the 120 MHz part
[[goal]]
figure = "die_area_um2"
max = 4000000
