# The project's own checks beside sign-off, included by the Makefile after
# flow/settings.mk and tools/edca.mk. Each check-<name> prints its report and
# fails on a miss or a missing input.

include tools/hooks/checks.mk

BUILD ?= build/edca
PLACED_BUILD ?= $(BUILD)
CHECKS := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SYNTH_NETLIST := $(BUILD)/synth/edca.v
STITCHED_NETLIST := $(PLACED_BUILD)/scan_stitch/edca.v
CHAIN_TABLE := $(PLACED_BUILD)/scan_stitch/scan_chains.tsv
LEF_SETTINGS = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)"

# Later stages: the last netlist and layout with parasitics, and the activity
# of the testbench's idle and workload runs on that netlist.
FINAL_NETLIST ?= $(STITCHED_NETLIST)
ROUTED_NETLIST ?= $(BUILD)/route/edca.v
ROUTED_DEF ?= $(BUILD)/route/edca.def
ROUTED_SPEF ?= $(BUILD)/route/edca.spef
POWER_NETLIST ?= $(ROUTED_NETLIST)
IDLE_VCD ?= $(CHECKS)/activity/idle.vcd
WORKLOAD_VCD ?= $(CHECKS)/activity/workload.vcd

.PHONY: check-own check-own-final check-cases-own check-cross-sampled check-cross-sampled-final \
  check-clock-gating check-xcheck check-scan-shift check-utilization check-clock-tree \
  check-hold-area check-power-ratio check-sync-distance check-spare-cells check-pins path-classes phy-latency timing-model-compare \
  estimate-rc mutant-proofs mutant-proofs-case ba-latency ba-latency-cases

check-own: check-cross-sampled check-cross-sampled-final check-clock-gating check-xcheck \
  check-scan-shift check-utilization

check-own-final: check-clock-tree check-hold-area check-power-ratio check-sync-distance check-spare-cells \
  ba-latency ba-latency-cases

# registers sampled across core_clk and csr_clk
check-cross-sampled: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/check_cross_sampled.py --netlist $< --liberty $(LIB_FILES) \
	  --list $(CHECKS)/cross_sampled_synth.tsv

check-cross-sampled-final: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/check_cross_sampled.py --netlist $< --liberty $(LIB_FILES) \
	  --list $(CHECKS)/cross_sampled_final.tsv

# clock-gated share and the flops clocked on every edge
check-clock-gating: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS)
	python3 scripts/clock_gating.py --netlist $< --liberty $(LIB_FILES) --list $(CHECKS)/ungated_flops.tsv

# no unknown control output after reset, RTL and synthesized netlist
check-xcheck: $(SYNTH_NETLIST)
	python3 scripts/xcheck.py --rtl rtl/files.f --simulator "$(CHECK_SIMULATOR)" --build $(CHECKS)/xcheck_rtl
	python3 scripts/xcheck.py --netlist $< --cell-models $(CELL_MODELS) --simulator "$(CHECK_SIMULATOR)" \
	  --build $(CHECKS)/xcheck_synth

# shift through every chain of the stitched netlist
check-scan-shift: $(STITCHED_NETLIST) $(CHAIN_TABLE)
	python3 scripts/scan_shift.py --netlist $< --chains $(CHAIN_TABLE) --cell-models $(CELL_MODELS) \
	  --simulator "$(CHECK_SIMULATOR)" --build $(CHECKS)/scan_shift

$(CHAIN_TABLE): $(PLACED_BUILD)/scan_stitch/edca.odb

# Utilization at each stage. The plan's 53% is for the netlist with its scan
# flops and before placement buffers it, so the target binds at scan_swap
# and the other stages are reported.
UTILIZATION_STAGES := floorplan scan_swap place scan_stitch \
  $(patsubst $(PLACED_BUILD)/%/edca.odb,%,$(wildcard $(PLACED_BUILD)/cts/edca.odb $(PLACED_BUILD)/route/edca.odb))

check-utilization: $(foreach stage,floorplan scan_swap place scan_stitch,$(PLACED_BUILD)/$(stage)/edca.odb)
	@mkdir -p $(CHECKS)/utilization
	@rm -f $(CHECKS)/utilization.txt
	@for stage in $(UTILIZATION_STAGES); do \
	  limits=; [ $$stage = scan_swap ] && limits="UTILIZATION_TARGET=$(CORE_UTILIZATION) UTILIZATION_TOLERANCE=0.5"; \
	  ( env STAGE=$$stage STAGE_DB=$(PLACED_BUILD)/$$stage/edca.odb UTILIZATION_REPORT=$(CHECKS)/utilization.txt $$limits \
	    $(call run_layout,scripts/utilization.tcl,$(CHECKS)/utilization) ) > /dev/null || status=1; \
	  mv $(CHECKS)/utilization/utilization.log $(CHECKS)/utilization/$$stage.log; \
	  grep '^FAIL' $(CHECKS)/utilization/$$stage.log || true; \
	done; \
	cat $(CHECKS)/utilization.txt; exit $${status:-0}

# clock trees at the slow corner, core_clk and csr_clk as one group
# PBUF_CLK_LEAD is the payload buffers' B_CLK lead on the latest register,
# "MIN MAX" in ns. Empty keeps those pins in the SRAM window.
# The trees are timed on the sign-off run's parasitics, since the hand-off's
# extraction read the grade's latest register 9 ps earlier (run eco-140-2),
# as much as some of its margins.
PBUF_CLK_LEAD ?=
CLOCK_TREE_SPEF = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
check-clock-tree: $(ROUTED_DEF)
	@mkdir -p $(CHECKS)
	$(LEF_SETTINGS) LIB_FILES="$(LIB_FILES)" DEF=$(ROUTED_DEF) SPEF=$(CLOCK_TREE_SPEF) SDC=constraints/func.sdc \
	  PBUF_CLK_LEAD="$(PBUF_CLK_LEAD)" \
	  openroad -no_init -exit -threads 4 scripts/clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1 \
	  || status=1; sed -n '/^clock tree:/,$$p' $(CHECKS)/clock_tree.log; \
	  grep -q '^clock tree:' $(CHECKS)/clock_tree.log || tail -5 $(CHECKS)/clock_tree.log; \
	  exit $${status:-0}

# hold-fix cells by cause against 8% of standard-cell area
check-hold-area: $(ROUTED_NETLIST)
	python3 scripts/hold_area.py --netlist $< --liberty $(LIB_FILES)

# the two stages of every synchronizer within SYNC_DISTANCE_LIMIT um
SYNC_DISTANCE_LIMIT := 50
check-sync-distance: $(ROUTED_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/sync_distance.py --def $< --lef $(SC_LEF) --limit $(SYNC_DISTANCE_LIMIT) \
	  --report $(CHECKS)/sync_distance.tsv

# every spare group complete, tied and open, its flop on a gated clock,
# every sizeable branch with a spare flop, and each group within about four
# rows and 50 um. With ECO_EDITS only the spares that the edits name may
# leave their ties, and only for the nets the edits give.
SPARE_GROUPS = $(shell echo $$(( $(word 1,$(SPARE_GRID)) * $(word 2,$(SPARE_GRID)) \
  $(foreach count,$(filter-out u_%,$(SPARE_UNITS)),+ $(count)) + $(SPARE_GATE_GROUPS) )))
SPARE_CHECK = python3 scripts/spare_cells.py --tie $(SPARE_TIE) --tie-fanout $(SPARE_TIE_FANOUT)
SPARE_SPAN := 50 15.2
check-spare-cells: $(ROUTED_NETLIST) $(ROUTED_DEF)
	@mkdir -p $(CHECKS)
	$(SPARE_CHECK) --netlist $< --liberty $(LIB_FILES) --cells "$(SPARE_CELLS)" --groups $(SPARE_GROUPS) \
	  --def $(ROUTED_DEF) --max-span $(SPARE_SPAN) --gate-min-registers $(SPARE_GATE_MIN_REGISTERS) \
	  $(if $(ECO_EDITS),--eco $(ECO_EDITS)) --report $(CHECKS)/spare_cells.txt

# The timer reads a copy of each VCD, written beside it, in which the
# identifier codes its reader misreads are renamed. A real variable's code
# that begins with # is otherwise taken for a time stamp and the read stops.
RENAMED = $(1:.vcd=.renamed.vcd)
$(sort $(call RENAMED,$(IDLE_VCD) $(WORKLOAD_VCD))): %.renamed.vcd: %.vcd scripts/vcd_rename.py
	python3 scripts/vcd_rename.py $< $@

# idle against sustained standard-cell power
check-power-ratio: $(ROUTED_NETLIST) $(ROUTED_SPEF) $(call RENAMED,$(IDLE_VCD) $(WORKLOAD_VCD))
	@mkdir -p $(CHECKS)/power
	LIB_FILES="$(LIB_FILES)" NETLIST=$(ROUTED_NETLIST) SPEF=$(ROUTED_SPEF) SDC=constraints/func.sdc \
	  IDLE_VCD=$(call RENAMED,$(IDLE_VCD)) WORKLOAD_VCD=$(call RENAMED,$(WORKLOAD_VCD)) VCD_SCOPE=tb_edca/dut \
	  POWER_REPORT=$(CHECKS)/power/power.txt \
	  sta -no_init -exit -threads 4 scripts/power_ratio.tcl > $(CHECKS)/power/power.log 2>&1 \
	  || { tail -20 $(CHECKS)/power/power.log; exit 1; }
	cat $(CHECKS)/power/power.txt

# activity of a testbench run on the netlist: the bench's own sources with
# the netlist and the kit's cell models in place of the RTL, at the clock and
# with the programs of the speed grade's design file
DESIGN_JSON ?= design.json
BENCH_CASES ?=

$(CHECKS)/activity/%.vcd: $(POWER_NETLIST) $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, os; d = json.load(open("$(DESIGN_JSON)")); b = d["bench"]; \
	  s = os.path.expandvars("$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"); \
	  print("\n".join(["+define+FUNCTIONAL"] + ["+incdir+" + i for i in b.get("inc", [])] \
	    + [f"{s}/{m}.v" for m in d["macros"]] \
	    + [f"{s}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{s}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] \
	    + ["$<"] + ["-v " + m for m in "$(CELL_MODELS)".split()] + ["rtl/edca_pkg.sv"] + b["files"]))' > $(@D)/$*.f
	$(call CHECK_SIMULATOR_VCD,$@) -f $(@D)/$*.f --top tb_edca +test=$* $(BENCH_CASES) \
	  +period_ns=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])') \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	grep -q '^BENCH PASS' $(@D)/$*.log || { tail -20 $(@D)/$*.log; exit 1; }

# worst path and failing endpoints by path class, setup at slow and hold at
# fast, on the routed layout and the parasitics of a sign-off run
SIGNOFF_OUT ?= build/signoff/edca

path-classes: $(ROUTED_DEF)
	@mkdir -p $(CHECKS)
	$(LEF_SETTINGS) LIB_FILES="$(SLOW_LIB_FILES)" DEF=$(ROUTED_DEF) SDC=constraints/func.sdc \
	  SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CHECK=setup REPORT=$(CHECKS)/paths_setup_slow.txt \
	  openroad -no_init -exit -threads 4 scripts/path_classes.tcl > $(CHECKS)/paths_setup_slow.log 2>&1 \
	  || { tail -5 $(CHECKS)/paths_setup_slow.log; exit 1; }
	$(LEF_SETTINGS) LIB_FILES="$(FAST_LIB_FILES)" DEF=$(ROUTED_DEF) SDC=constraints/func.sdc \
	  SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef CHECK=hold REPORT=$(CHECKS)/paths_hold_fast.txt \
	  openroad -no_init -exit -threads 4 scripts/path_classes.tcl > $(CHECKS)/paths_hold_fast.log 2>&1 \
	  || { tail -5 $(CHECKS)/paths_hold_fast.log; exit 1; }
	cat $(CHECKS)/paths_setup_slow.txt $(CHECKS)/paths_hold_fast.txt

# The layout's part of the grant (skew from slot_en, the request's way into
# the synchronizer, its setup, clock to the pin) and of BlockAck word 1, at
# slow on the routed layout and the parasitics of a sign-off run. The grant's
# budget is its six core cycles less the two core cycles of the logic and
# the two phy_clk periods of the synchronizer.
GRANT_LAYOUT_BUDGET_NS ?= $(shell awk 'BEGIN { printf "%.2f", 4 * $(CORE_PERIOD_NS) - 2 * 12.5 }')

phy-latency: $(ROUTED_DEF)
	@mkdir -p $(CHECKS)
	$(LEF_SETTINGS) LIB_FILES="$(SLOW_LIB_FILES)" DEF=$(ROUTED_DEF) SDC=constraints/func.sdc \
	  SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef GRANT_LAYOUT_BUDGET_NS=$(GRANT_LAYOUT_BUDGET_NS) \
	  REPORT=$(CHECKS)/phy_latency.txt \
	  openroad -no_init -exit -threads 4 scripts/phy_latency.tcl > $(CHECKS)/phy_latency.log 2>&1 \
	  || status=1; sed -n '/^phy latency at/,$$p' $(CHECKS)/phy_latency.log; \
	  grep -q '^phy latency at' $(CHECKS)/phy_latency.log || grep '^FAIL' $(CHECKS)/phy_latency.log \
	    || tail -5 $(CHECKS)/phy_latency.log; \
	  grep -q '^phy latency: PASS' $(CHECKS)/phy_latency.log || status=1; \
	  exit $${status:-0}

# outline and pins of a speed grade against the 120 MHz part's
PIN_REFERENCE_DEF ?= build/edca/final/edca.def

check-pins: $(BUILD)/final/edca.def
	python3 scripts/compare_pins.py --reference $(PIN_REFERENCE_DEF) --def $<

# every check once on a bad input, each expected to fail, and a VCD with the
# codes the timer's reader misreads, which must read as its table says
CASES := tests/cases
CASE_LIBERTY := $(filter %sg13g2_stdcell_slow_1p08V_125C.lib,$(LIB_FILES))

define expect_failure
if $(1) > $(CHECKS)/cases/$(2).log 2>&1; then \
  echo "case $(2): the check passed a bad input"; tail -5 $(CHECKS)/cases/$(2).log; status=1; \
else \
  echo "case $(2): fails as it should: $$(grep -m1 '^FAIL' $(CHECKS)/cases/$(2).log)"; \
fi
endef

check-cases-own: $(STITCHED_NETLIST) $(CHAIN_TABLE)
	@mkdir -p $(CHECKS)/cases
	@status=0; \
	$(call expect_failure,python3 scripts/check_cross_sampled.py --netlist $(CASES)/cross_sampled/raw_reset.v \
	  --liberty $(CASE_LIBERTY),cross_sampled); \
	sed -f $(CASES)/pins/moved_pin.sed $(PLACED_BUILD)/scan_stitch/edca.def > $(CHECKS)/cases/moved_pin.def; \
	$(call expect_failure,python3 scripts/compare_pins.py --reference $(PLACED_BUILD)/scan_stitch/edca.def \
	  --def $(CHECKS)/cases/moved_pin.def,pins); \
	$(call expect_failure,python3 scripts/clock_gating.py --netlist $(CASES)/clock_gating/ungated_engines.v \
	  --liberty $(CASE_LIBERTY),clock_gating); \
	$(call expect_failure,python3 scripts/xcheck.py --netlist $(CASES)/xcheck/x_output.v --cell-models $(CELL_MODELS) \
	  --simulator "$(CHECK_SIMULATOR)" --build $(CHECKS)/cases/xcheck,xcheck); \
	sed -f $(CASES)/scan_shift/broken_chain.sed $(STITCHED_NETLIST) > $(CHECKS)/cases/broken_chain.v; \
	$(call expect_failure,python3 scripts/scan_shift.py --netlist $(CHECKS)/cases/broken_chain.v \
	  --chains $(CHAIN_TABLE) --cell-models $(CELL_MODELS) --simulator "$(CHECK_SIMULATOR)" \
	  --build $(CHECKS)/cases/scan_shift,scan_shift); \
	$(call expect_failure,env STAGE=scan_swap STAGE_DEF=$(CASES)/utilization/crowded.def TECH_LEF=$(TECH_LEF) \
	  SC_LEF=$(SC_LEF) ADDITIONAL_LEFS= UTILIZATION_TARGET=$(CORE_UTILIZATION) UTILIZATION_TOLERANCE=0.5 \
	  openroad -no_init -exit scripts/utilization.tcl,utilization); \
	$(call expect_failure,env LIB_FILES="$(CASE_LIBERTY)" NETLIST=$(CASES)/clock_tree/long_trunk.v \
	  SDC=$(CASES)/clock_tree/long_trunk.sdc CELLS_ONLY=1 CLOCK_GROUPS=core_clk+csr_clk \
	  sta -no_init -exit scripts/clock_tree.tcl,clock_tree); \
	$(call expect_failure,env LIB_FILES="$(CASE_LIBERTY)" NETLIST=$(CASES)/phy_latency/far_request.v \
	  SDC=$(CASES)/phy_latency/far_request.sdc GRANT_LAYOUT_BUDGET_NS=$(GRANT_LAYOUT_BUDGET_NS) \
	  sta -no_init -exit scripts/phy_latency.tcl,phy_latency); \
	$(call expect_failure,env LIB_FILES="$(LIB_FILES)" NETLIST=$(CASES)/clock_tree/payload_lead.v \
	  SDC=$(CASES)/clock_tree/sram_pins.sdc CELLS_ONLY=1 CLOCK_GROUPS=core_clk PBUF_CLK_LEAD="0.50 0.60" \
	  sta -no_init -exit scripts/clock_tree.tcl,clock_tree_payload_lead); \
	if ! grep -q '^FAIL.*leads the latest register' $(CHECKS)/cases/clock_tree_payload_lead.log \
	    || grep '^FAIL' $(CHECKS)/cases/clock_tree_payload_lead.log | grep -qv 'leads the latest register'; then \
	  echo "case clock_tree_payload_lead: fails for another reason than the payload lead"; status=1; \
	fi; \
	$(call expect_failure,env LIB_FILES="$(LIB_FILES)" NETLIST=$(CASES)/clock_tree/ring_early.v \
	  SDC=$(CASES)/clock_tree/sram_pins.sdc CELLS_ONLY=1 CLOCK_GROUPS=core_clk PBUF_CLK_LEAD= \
	  sta -no_init -exit scripts/clock_tree.tcl,clock_tree_sram_skew); \
	if ! grep -q '^FAIL.*with SRAM pins skew' $(CHECKS)/cases/clock_tree_sram_skew.log \
	    || grep '^FAIL' $(CHECKS)/cases/clock_tree_sram_skew.log | grep -qv 'with SRAM pins skew'; then \
	  echo "case clock_tree_sram_skew: fails for another reason than the skew with SRAM pins"; status=1; \
	fi; \
	$(call expect_failure,python3 scripts/hold_area.py --netlist $(CASES)/hold_area/delay_chains.v \
	  --liberty $(CASE_LIBERTY),hold_area); \
	python3 scripts/vcd_rename.py $(CASES)/power_ratio/busy.vcd $(CHECKS)/cases/busy.renamed.vcd \
	  > $(CHECKS)/cases/busy_rename.log || { cat $(CHECKS)/cases/busy_rename.log; status=1; }; \
	$(call expect_failure,env LIB_FILES="$(CASE_LIBERTY)" NETLIST=$(CASES)/clock_gating/ungated_engines.v \
	  SDC=$(CASES)/power_ratio/busy.sdc IDLE_VCD=$(CHECKS)/cases/busy.renamed.vcd \
	  WORKLOAD_VCD=$(CHECKS)/cases/busy.renamed.vcd VCD_SCOPE=tb/dut POWER_REPORT=$(CHECKS)/cases/power.txt \
	  sta -no_init -exit scripts/power_ratio.tcl,power_ratio); \
	if python3 scripts/vcd_rename.py $(CASES)/power_ratio/hash_codes.vcd $(CHECKS)/cases/hash_codes.renamed.vcd \
	    > $(CHECKS)/cases/vcd_rename.log 2>&1 \
	  && env LIB_FILES="$(CASE_LIBERTY)" NETLIST=$(CASES)/clock_gating/ungated_engines.v \
	    SDC=$(CASES)/power_ratio/busy.sdc VCD=$(CHECKS)/cases/hash_codes.renamed.vcd VCD_SCOPE=tb/dut \
	    EXPECTED=$(CASES)/power_ratio/hash_codes.activity \
	    sta -no_init -exit $(CASES)/power_ratio/activity.tcl >> $(CHECKS)/cases/vcd_rename.log 2>&1; then \
	  echo "case vcd_rename: the misread codes are renamed and every pin reads as expected"; \
	else \
	  echo "case vcd_rename: the renamed VCD does not read as expected"; tail -12 $(CHECKS)/cases/vcd_rename.log; status=1; \
	fi; \
	sed -f $(CASES)/power_ratio/tab_in_real.sed $(CASES)/power_ratio/hash_codes.vcd > $(CHECKS)/cases/tab_in_real.vcd; \
	$(call expect_failure,python3 scripts/vcd_rename.py $(CHECKS)/cases/tab_in_real.vcd \
	  $(CHECKS)/cases/tab_in_real.renamed.vcd,vcd_rename_unreadable); \
	$(call expect_failure,python3 scripts/sync_distance.py --def $(CASES)/sync_distance/apart.def --lef $(SC_LEF) \
	  --limit $(SYNC_DISTANCE_LIMIT),sync_distance); \
	$(call expect_failure,$(SPARE_CHECK) --netlist $(CASES)/spare_cells/untied.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1,spare_cells); \
	$(SPARE_CHECK) --netlist $(CASES)/spare_cells/tied.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 --def $(CASES)/spare_cells/together.def \
	  --max-span $(SPARE_SPAN) --gate-min-registers 1 > $(CHECKS)/cases/spare_cells_good.log 2>&1 \
	  && echo "case spare_cells_good: passes as it should" \
	  || { echo "case spare_cells_good: a good group fails"; tail -5 $(CHECKS)/cases/spare_cells_good.log; status=1; }; \
	$(call expect_failure,$(SPARE_CHECK) --netlist $(CASES)/spare_cells/uncovered.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 --gate-min-registers 1,spare_cells_uncovered); \
	$(call expect_failure,$(SPARE_CHECK) --netlist $(CASES)/spare_cells/tied.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 --def $(CASES)/spare_cells/spread.def \
	  --max-span $(SPARE_SPAN),spare_cells_spread); \
	$(SPARE_CHECK) --netlist $(CASES)/spare_cells/eco.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 --gate-min-registers 1 \
	  --eco $(CASES)/spare_cells/eco.tcl > $(CHECKS)/cases/spare_cells_eco_good.log 2>&1 \
	  && echo "case spare_cells_eco_good: passes as it should" \
	  || { echo "case spare_cells_eco_good: a good change fails"; tail -5 $(CHECKS)/cases/spare_cells_eco_good.log; \
	       status=1; }; \
	$(call expect_failure,$(SPARE_CHECK) --netlist $(CASES)/spare_cells/eco.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 \
	  --eco $(CASES)/spare_cells/eco_unnamed.tcl,spare_cells_eco_unnamed); \
	$(call expect_failure,$(SPARE_CHECK) --netlist $(CASES)/spare_cells/eco_floating.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 \
	  --eco $(CASES)/spare_cells/eco.tcl,spare_cells_eco_floating); \
	$(call expect_failure,$(SPARE_CHECK) --netlist $(CASES)/spare_cells/eco.v --liberty $(CASE_LIBERTY) \
	  --cells "sg13g2_nand2_1 1 sg13g2_sdfrbp_1 1" --groups 1 \
	  --eco $(CASES)/spare_cells/eco_unreadable.tcl,spare_cells_eco_unreadable); \
	exit $$status

# each corner's timing model read back in place of the block, against the
# flat block with the same corner's parasitics
HANDOFF_DIR ?= $(BUILD)/handoff
MODEL_CHECKS := $(CHECKS)/timing_model
MODEL_CORNERS := slow typ fast
MODEL_TOLERANCE_NS := 0.01
MODEL_LIB_FILES_slow = $(SLOW_LIB_FILES)
MODEL_LIB_FILES_typ = $(TYP_LIB_FILES)
MODEL_LIB_FILES_fast = $(FAST_LIB_FILES)

# The flat block also writes the model's constraints, with each budget moved
# from its reference register to the clock pin.
$(MODEL_CHECKS)/%/flat.log $(MODEL_CHECKS)/%/environment.sdc &: $(HANDOFF_DIR)/edca_%.spef $(HANDOFF_DIR)/edca.v \
  $(HANDOFF_DIR)/edca_func.sdc scripts/timing_model_compare.tcl
	@mkdir -p $(@D)
	VIEW=flat CORNER=$* LIB_FILES="$(MODEL_LIB_FILES_$*)" NETLIST=$(HANDOFF_DIR)/edca.v SPEF=$(HANDOFF_DIR)/edca_$*.spef \
	  SDC=$(HANDOFF_DIR)/edca_func.sdc ENVIRONMENT=$(@D)/environment.sdc \
	  sta -no_init -exit -threads 1 scripts/timing_model_compare.tcl > $(@D)/flat.log 2>&1 \
	  || { tail -20 $(@D)/flat.log; exit 1; }

$(MODEL_CHECKS)/%/compare.txt: $(MODEL_CHECKS)/%/flat.log $(MODEL_CHECKS)/%/environment.sdc $(HANDOFF_DIR)/edca_%.lib \
  $(HANDOFF_DIR)/edca.v scripts/timing_model_compare.tcl scripts/model_wrapper.py
	python3 scripts/model_wrapper.py $(HANDOFF_DIR)/edca.v $(@D)/wrapper.v
	VIEW=model CORNER=$* MODEL_LIB=$(HANDOFF_DIR)/edca_$*.lib WRAPPER=$(@D)/wrapper.v SDC=$(@D)/environment.sdc \
	  FLAT_REPORT=$(@D)/flat.log TOLERANCE=$(MODEL_TOLERANCE_NS) \
	  sta -no_init -exit scripts/timing_model_compare.tcl > $(@D)/model.log 2>&1 \
	  || { grep -E '^(compare|FAIL)' $(@D)/model.log || tail -20 $(@D)/model.log; exit 1; }
	grep -E '^(compare|clock)' $(@D)/model.log $(@D)/flat.log | sed 's/^[^:]*://' > $@

# the flat side's report and constraints are kept for reading afterwards
.SECONDARY: $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECKS)/$(corner)/flat.log $(MODEL_CHECKS)/$(corner)/environment.sdc)

timing-model-compare: $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECKS)/$(corner)/compare.txt)
	cat $^

# wire RC of the estimates against extraction on a routed layout, by layer,
# by length and on the worst paths; the tables go to ESTIMATE_RC_DIR
ESTIMATE_RC_DB ?= $(PLACED_BUILD)/final/edca.odb
ESTIMATE_RC_DIR ?= $(CHECKS)/estimate_rc

estimate-rc: $(ESTIMATE_RC_DB) scripts/estimate_rc.tcl flow/corners.tcl flow/parasitics.tcl
	@mkdir -p $(ESTIMATE_RC_DIR)
	INPUT_DB=$(ESTIMATE_RC_DB) OUTPUT_DIR=$(ESTIMATE_RC_DIR) $(call run_layout,scripts/estimate_rc.tcl,$(ESTIMATE_RC_DIR))
	@sed -n '/^== /,$$p' $(ESTIMATE_RC_DIR)/estimate_rc.log

# Own proofs of the survivors of sign-off's mutation check, from the mutants
# folder of a sign-off run: each one changes no output, or its trace is shown.
# A proof takes up to MUTANT_PROOF_BUDGET CPU seconds, so these stay out of CI.
# MUTANTS picks mutants by number in place of the survivors.
MUTANTS_DIR ?= build/signoff/edca/mutants
MUTANT_PROOF_BUDGET ?= 1800
MUTANT_PROOF_JOBS ?= 4
MUTANT_PROOF = python3 scripts/mutant_proof.py --mutants $(MUTANTS_DIR) --budget $(MUTANT_PROOF_BUDGET) \
  --jobs $(MUTANT_PROOF_JOBS)

mutant-proofs:
	@mkdir -p $(CHECKS)
	$(MUTANT_PROOF) --work $(CHECKS)/mutant_proofs --report $(CHECKS)/mutant_proofs.txt $(MUTANTS)

# A mutant that the bench catches must come out as a difference, with a trace
# that the netlist itself shows.
MUTANT_PROOF_CASE ?= 6
mutant-proofs-case:
	@mkdir -p $(CHECKS)/cases
	@if $(MUTANT_PROOF) --work $(CHECKS)/cases/mutant_proof $(MUTANT_PROOF_CASE) \
	    > $(CHECKS)/cases/mutant_proof.log 2>&1; then \
	  echo "case mutant_proof: the check passed mutant $(MUTANT_PROOF_CASE), which the bench catches"; exit 1; \
	elif grep -q '^mutant $(MUTANT_PROOF_CASE): differs' $(CHECKS)/cases/mutant_proof.log; then \
	  echo "case mutant_proof: fails as it should: $$(grep -m1 '^mutant $(MUTANT_PROOF_CASE):' $(CHECKS)/cases/mutant_proof.log)"; \
	else \
	  echo "case mutant_proof: mutant $(MUTANT_PROOF_CASE) shows no difference"; tail -5 $(CHECKS)/cases/mutant_proof.log; exit 1; \
	fi

# BlockAck latency on the routed netlist
# The probe of tb/bind/ba_latency.sv binds to the netlist's names with
# EDCA_NETLIST and gives the core cycle of each BlockAck's last word, which
# the port cannot show. It runs the bench's blockack run of the design file.
BA_LATENCY = python3 scripts/ba_latency.py --design $(DESIGN_JSON) --cell-models $(CELL_MODELS) \
  --simulator "$(CHECK_SIMULATOR)"

ba-latency: $(ROUTED_NETLIST)
	$(BA_LATENCY) --netlist $< --build $(CHECKS)/ba_latency

# the netlist with the BlockAck's write one core cycle late, and with a
# probed net renamed
ba-latency-cases: $(ROUTED_NETLIST)
	@mkdir -p $(CHECKS)/cases
	python3 $(CASES)/ba_latency/late_write.py late < $< > $(CHECKS)/cases/ba_late.v
	python3 $(CASES)/ba_latency/late_write.py missing < $< > $(CHECKS)/cases/ba_missing.v
	@status=0; \
	$(call expect_failure,$(BA_LATENCY) --netlist $(CHECKS)/cases/ba_late.v --build $(CHECKS)/cases/ba_late,ba_latency_late); \
	grep -q '^FAIL END at .*: last word in cycle 9, limit 8' $(CHECKS)/cases/ba_latency_late.log \
	  || { echo "case ba_latency_late: fails for another reason than the last word's cycle"; status=1; }; \
	$(call expect_failure,$(BA_LATENCY) --netlist $(CHECKS)/cases/ba_missing.v --build $(CHECKS)/cases/ba_missing,ba_latency_missing); \
	grep -q '^FAIL 0 BlockAcks probed' $(CHECKS)/cases/ba_latency_missing.log \
	  || { echo "case ba_latency_missing: fails for another reason than the missing net"; status=1; }; \
	exit $$status
