include = "signoff/edca.limits.toml"
design = "design.json"
patience = 3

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

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the specification's budgets leave open: the driver and load of
# every port, the scan ports, and the functional ports in shift mode, where
# the shift constraints keep the functional budgets at the test clock.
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
