# edca layout settings by stage

# design and platform
export DESIGN_NAME = edca
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export RCX_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
export SDC_FILE = constraints/func.sdc
export NUM_CORES = 8

# floorplan
# The outline is release 1.2's die (3,999,708 um2), with the core 30 um
# inside it. The utilization target, ratio and margin are those that sized
# it, and the placed-design check still holds the layout to them.
export DIE_AREA = 0.24 0.24 2368.08 1689.42
export CORE_AREA = 30.24 30.24 2338.08 1659.42
export CORE_UTILIZATION = 53
export DIE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 30
export PLACE_SITE = CoreSite
export MACRO_PLACE_HALO = 10
export CHANNEL_A_WIDTH = 90
export CHANNEL_B_WIDTH = 90
export CHANNEL_C_WIDTH = 80
export RING_COLUMN_GAP = 120
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export IO_PIN_PITCH_TRACKS = 4
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# scan
export SCAN_FLOP_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1
export SCAN_CHAIN_COUNT = 26
export SCAN_MAX_CHAIN_LENGTH = 500
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PNR_SEED = 1

# spare cells
# Groups of spares for metal-only fixes: an even grid over the core and
# more among the units that late fixes usually touch, each where the first
# placement left room. The ties keep to the library's fanout limit.
export SPARE_CELLS = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_inv_2 2 \
  sg13g2_buf_4 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbp_1 1 sg13g2_tiehi 1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_GRID = 8 5
export SPARE_UNITS = u_csr 8 u_sb 8 u_phy 8 u_txop 6 u_arb 6
export SPARE_GATE_GROUPS = 4
export SPARE_SEARCH_STEP = 10
export SPARE_SEARCH_RADIUS = 400
export SPARE_BIN = 20
export SPARE_WINDOW = 30
export SPARE_MAX_DENSITY = 0.45
export SPARE_UNIT_RADIUS = 60
export SPARE_GATE_MIN_REGISTERS = 16

# clock tree
# Below the core gate the trunks stop in idle, so they are built for delay:
# buf_8 and buf_16, sink clusters up to 150 um, and a skew bound that lets
# the builder stop balancing at half the plan's limit.
export CTS_BUF_LIST = sg13g2_buf_8 sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_SMALL_BUF = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 150
export CTS_MAX_SKEW = 0.5
export CTS_MAX_SLEW = 0.25
export CTS_NDR = none
export CTS_PAD_BUF = sg13g2_buf_8
export CTS_PAD_STEP = 0.1
export CTS_MAX_PADS = 12
export CTS_SRAM_EARLY = 0.3
export CTS_EARLY_LIMIT = 0.3
export CTS_EARLY_PAD_BUF = sg13g2_buf_2
export CTS_SRAM_PAD_BUF = sg13g2_buf_2

# idle clock hub
# The hub's delay is a chain of small buffers, so that it scales with the
# tree between corners. Each steps about 0.1 ns at the slow corner.
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export HUB_WIDTH = 80
export HUB_UTILIZATION = 0.5
export HUB_LEAF_BUF = sg13g2_buf_4
export HUB_ROOT_BUF = sg13g2_buf_4
export HUB_DELAY_CELL = sg13g2_buf_2
export HUB_DELAY_STEP = 0.1
export HUB_MAX_DELAYS = 30

# synchronizer fences
export SYNC_FENCE_WIDTH = 48
export SYNC_FENCE_HEIGHT = 11.34

# timing repair, three corners
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export SLOW_LIB_FILES = $(LIB_FILES)
export PORT_BUFFER = sg13g2_buf_4
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export HOLD_SRAM_MARGIN = 0.1
export HOLD_MAX_BUFFER_PERCENT = 20

# global route
export GRT_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export GRT_ITERATIONS = 50
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_RATIO_MARGIN = 30

# detailed route
export RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export DRT_END_ITERATION = 64

# fill and stream
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
