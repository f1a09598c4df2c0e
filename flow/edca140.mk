# 140 MHz grade: settings that differ from the 120 MHz part's, by stage

# placement
# The grant's request register and synchronizer, and the phy_clk side of
# the PHY interface, are fenced at the PHY pins on the east edge.
export PHY_EDGE_FENCE = 1
export PHY_FENCE_WIDTH = 120
export PHY_FENCE_UTILIZATION = 0.5
export REQUEST_FENCE_ROWS = 2

# clock tree
# The payload buffers' B_CLK pins lead the latest core_clk or csr_clk
# register by PBUF_CLK_LEAD, aimed at PBUF_CLK_AIM on the estimate. Each
# SRAM read gate has a driver of its own behind the unit gate, placed at
# the unit gate in PBUF_DRIVER_BUF and sized among PBUF_PAD_CELLS.
export PBUF_CLK_LEAD = 0.50 0.60
export PBUF_CLK_AIM = 0.57
export PBUF_PAD_BUF = sg13g2_buf_1
export PBUF_DRIVER_BUF = sg13g2_buf_8
export CTS_TRUNK_BUF = sg13g2_buf_16

# ECO
# On the extraction the payload clocks get pads where a pad lowers the
# cost, and their pads and buffers are resized among PBUF_PAD_CELLS.
# Within the window, pads and resizes raise the read's worst setup slack
# (macro inputs, read data and the capture flops' own paths) up to
# PBUF_SLACK_AIM, three times the ECO stage's residual of 0.05 ns, so that
# routing the touched nets leaves the residual.
export PBUF_SLACK_AIM = 0.15
export PBUF_PAD_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# timed stages
# Metal resistance and capacitance per um at typical as extracted from
# release 1.2's routed layout (run estimate-rc-1). The tree builder prices
# clock trunks by layer, and the platform's resistance, up to six times the
# extracted one, made every tree about 0.4 ns deeper than extraction reads.
export LAYER_RC = Metal1 0.687 0.135 Metal2 0.439 0.122 Metal3 0.440 0.166 Metal4 0.440 0.123 Metal5 0.440 0.144
