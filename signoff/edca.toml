include = "signoff/edca.limits.toml"
design = "design.json"
patience = 3

# core_clk and csr_clk come from one generator, csr_clk divided by two with
# its rising edges on core_clk's, and the constraints time them together
related_clocks = [["core_clk", "csr_clk"]]

[files]
synth = "build/edca/synth/edca.v"
def = "build/edca/final/edca.def"
gds = "build/edca/final/edca.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SHIFT_PERIOD_NS = "50.0" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the specification's budgets leave open: the driver and load of
# every port, the scan ports, and the functional ports in shift mode, where
# the shift constraints keep the functional budgets at the test clock.
# structure
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface gives"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb", "dma_pl_last", "rxs_data[25]", "rxs_data[26]", "rxs_data[27]"]
reason = "registers are whole words at word addresses and write strobes are ignored; payload beats are counted per request, so the last-beat flag adds nothing; no receive status record uses bits 27:25"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["phy_cca"]
reason = "the PHY's carrier sense is asynchronous to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_dma.u_cpl_fifo.rd_gray", "u_dma.u_cpl_fifo.wr_busy", "u_dma.u_cpl_fifo.wr_gray", "u_dma.u_desc_fifo.rd_gray", "u_dma.u_desc_fifo.wr_busy", "u_dma.u_desc_fifo.wr_gray", "u_dma.u_req_fifo.rd_gray", "u_dma.u_req_fifo.wr_busy", "u_dma.u_req_fifo.wr_gray", "u_pbuf*.commit_gray", "u_pbuf*.rd_gray", "u_pbuf*.wr_busy", "u_phy.done_toggle", "u_phy.rel_gray", "u_phy.rx_toggle", "u_phy.tx_armed", "u_phy.wr_busy", "u_phy.wr_gray", "u_txop.tx_req"]
reason = "Gray-coded FIFO pointers, the busy bits that wake each crossing's gated synchronizers, the end-of-transmission and receive-end toggles, the transmit request level and the armed flag that opens the PHY-side vector gate, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_dma.u_desc_fifo.storage", "u_dma.u_req_fifo.storage", "u_dma.u_cpl_fifo.storage", "u_phy.storage", "u_txop.vector"]
reason = "FIFO words are read only behind the synchronized write pointer, and the TXVECTOR changes only on the core edge that raises the request (grant, continuation or BlockAck response) and is held until the next request, while the armed flag, which only the core reset clears, rises at least eight core cycles before every request, also the first after a PHY or DMA reset, and stays high until the request has fallen, so the PHY side loads it, while the synchronized request is low and the synchronized armed flag is high, one phy_clk period after the first request flop saw the request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_csr_n", "rst_phy_n", "rst_dma_n"]
reason = "each reset pin enters two-flop synchronizers of every clock that it clears"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_csr_n", "rst_phy_n", "rst_dma_n"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the tester drives the resets directly and holds them while it shifts"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "rxs_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

# The kit's extra rules run on one core and take hours on this die; a
# release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[power]
workload = "test=workload"
