# SARAYA-EDCA: synthesis, layout to global placement, and checks
#
# Each stage writes build/edca/<stage>/ and is redone only when the content of
# one of its inputs changes: a stage's inputs.sha is rewritten only when the
# hash of its inputs differs, and the stage depends on that file alone.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

BUILD := build/edca
NUM_VIF ?=

# speed grade
# The constraints take core_clk's period from CORE_PERIOD_NS: 8.333 ns for
# the 120 MHz part, 7.142 ns for the 140 MHz grade (make edca140).
CORE_PERIOD_NS ?= 8.333
export CORE_PERIOD_NS

include flow/settings.mk
# a speed grade's own settings, read after the part's
GRADE_SETTINGS ?=
ifneq ($(GRADE_SETTINGS),)
include $(GRADE_SETTINGS)
endif
include tools/edca.mk

ECO_EDITS ?=
PLACED_BUILD := $(BUILD)

# routed layout for the checks
ROUTED_NETLIST := $(BUILD)/final/edca.v
ROUTED_DEF := $(BUILD)/final/edca.def
ROUTED_SPEF := $(BUILD)/handoff/edca_slow.spef
include scripts/checks.mk

RTL := $(shell sed -e '/^\s*$$/d' -e '/^\s*\(#\|\/\/\)/d' rtl/files.f)
STAGES := synth floorplan pdn scan_swap place scan_stitch cts repair groute droute eco final

.PHONY: all signoff edca140 synth floorplan pdn scan_swap place scan_stitch cts repair groute droute eco final \
  gds handoff picture picture-routed picture-clock picture-spares check check-cases early equivalence equivalence-cases ci sim model clean FORCE
FORCE:

all: synth final gds handoff picture picture-routed picture-clock picture-spares

# The whole sign-off: every stage from the committed files to GDS, the
# sign-off command, then the project's own checks. It fails if either does.
SIGNOFF_CONFIG ?= signoff/edca.toml
SIGNOFF_RUN ?= build/signoff/edca

signoff: all
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_RUN) || status=1; \
	$(MAKE) -k check-own check-own-final check-cases-own || status=1; \
	exit $$status

# content hashes
# $(call stamp,FILES,WORDS) writes the hash of the files' content and the words
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/settings.mk $(GRADE_SETTINGS) flow/load.tcl flow/check_spares.tcl flow/spares.tcl flow/parasitics.tcl constraints/func.sdc

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,rtl/files.f $(RTL) tools/synth.tcl constraints/func.sdc,$(NUM_VIF) $(CORE_PERIOD_NS) $(SYNTH_VERSION))

$(BUILD)/synth/edca.v: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages $(@D)/hints
	$(call run_synthesis,$(@D))
	cp constraints/func.sdc $(@D)/edca.sdc
	$(call cell_count,$@)
	python3 scripts/cell_count.py $@.counts > $(@D)/cell_count.txt
	cat $(@D)/cell_count.txt

synth: $(BUILD)/synth/edca.v

# floorplan
$(BUILD)/floorplan/inputs.sha: FORCE $(BUILD)/synth/edca.v
	$(call stamp,$(BUILD)/synth/edca.v flow/floorplan.tcl $(LAYOUT_COMMON),$(CORE_PERIOD_NS) $(PNR_VERSION))

$(BUILD)/floorplan/edca.odb: $(BUILD)/floorplan/inputs.sha $(BUILD)/synth/edca.v
	NETLIST=$(BUILD)/synth/edca.v OUTPUT_DIR=$(@D) $(call run_layout,flow/floorplan.tcl,$(@D))
	$(call check_layout_log,$(@D)/floorplan.log)

floorplan: $(BUILD)/floorplan/edca.odb

# layout stages after the floorplan: script, input stage
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(BUILD)/$(2)/edca.odb
	$$(call stamp,$(BUILD)/$(2)/edca.odb flow/$(1).tcl $(LAYOUT_COMMON),$$(CORE_PERIOD_NS) $$(PNR_VERSION))

$(BUILD)/$(1)/edca.odb: $(BUILD)/$(1)/inputs.sha $(BUILD)/$(2)/edca.odb
	INPUT_DB=$(BUILD)/$(2)/edca.odb OUTPUT_DIR=$$(@D) $$(call run_layout,flow/$(1).tcl,$$(@D))
	$$(call check_layout_log,$$(@D)/$(1).log)

$(1): $(BUILD)/$(1)/edca.odb
endef

$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,scan_swap,pdn))
$(eval $(call layout_stage,place,scan_swap))
$(eval $(call layout_stage,scan_stitch,place))
$(eval $(call layout_stage,cts,scan_stitch))

# layout stages behind the clock tree: script, input stage, further inputs,
# environment
TIMED_COMMON := $(LAYOUT_COMMON) flow/corners.tcl

define timed_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(BUILD)/$(2)/edca.odb
	$$(call stamp,$(BUILD)/$(2)/edca.odb flow/$(1).tcl $(TIMED_COMMON) $(3),$$(CORE_PERIOD_NS) $$(PNR_VERSION))

$(BUILD)/$(1)/edca.odb: $(BUILD)/$(1)/inputs.sha $(BUILD)/$(2)/edca.odb
	INPUT_DB=$(BUILD)/$(2)/edca.odb OUTPUT_DIR=$$(@D) $(4) $$(call run_layout,flow/$(1).tcl,$$(@D))
	$$(call check_layout_log,$$(@D)/$(1).log)

$(1): $(BUILD)/$(1)/edca.odb
endef

# The ECO stage sits between detailed routing and fill, and repairs setup
# and hold in both modes on the extracted wires, or makes the edits of
# ECO_EDITS=FILE. `make final ROUTED_STAGE=droute` leaves it out.
ROUTED_STAGE ?= eco

$(eval $(call timed_stage,repair,cts,constraints/shift.sdc,SHIFT_SDC_FILE=constraints/shift.sdc))
$(eval $(call timed_stage,groute,repair))
$(eval $(call timed_stage,droute,groute))

$(eval $(call timed_stage,eco,droute,$(ECO_EDITS) constraints/shift.sdc flow/eco_clocks.tcl,ECO_EDITS=$(ECO_EDITS) SHIFT_SDC_FILE=constraints/shift.sdc))
$(eval $(call timed_stage,final,$(ROUTED_STAGE)))

$(BUILD)/final/edca.def $(BUILD)/final/edca.v: $(BUILD)/final/edca.odb

# stream
$(BUILD)/final/edca.gds: $(BUILD)/final/edca.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd def_file=$< -rd out=$@ -rd tech=$(KLAYOUT_TECH_FILE) \
	  -rd layer_map=$(KLAYOUT_LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd cells="$(GDS_FILES)" > $(@D)/merge_gds.log 2>&1 || { tail -5 $(@D)/merge_gds.log; exit 1; }

gds: $(BUILD)/final/edca.gds

# views for the level above
# Each corner's timing view and parasitics come from a session of their own,
# read with constraints that leave out the input drivers.
HANDOFF := $(BUILD)/handoff
CORNERS := slow typ fast
MODES := func shift

# Each mode's SDC carries the part's clock periods as numbers, so it is
# written again whenever a period that the constraints take from the
# environment changes.
$(foreach mode,$(MODES),$(HANDOFF)/edca_$(mode).sdc.sha): $(HANDOFF)/edca_%.sdc.sha: FORCE
	$(call stamp,constraints/$*.sdc scripts/handoff_sdc.py,$(CORE_PERIOD_NS) $(SHIFT_PERIOD_NS))

$(foreach mode,$(MODES),$(HANDOFF)/edca_$(mode).sdc): $(HANDOFF)/edca_%.sdc: $(HANDOFF)/edca_%.sdc.sha
	python3 scripts/handoff_sdc.py constraints/$*.sdc $@
	@! grep -En '^[^#]*set_driving_cell' $@ || { echo "$@: a driving cell is left in"; rm $@; exit 1; }
	@! grep -En '^[^#]*::env\(' $@ || { echo "$@: a value is left to the environment"; rm $@; exit 1; }

$(HANDOFF)/edca_%.lib $(HANDOFF)/edca_%.spef: $(BUILD)/final/edca.odb flow/handoff.tcl flow/parasitics.tcl $(HANDOFF)/edca_func.sdc
	@mkdir -p $(HANDOFF)/$*
	CORNER=$* INPUT_DB=$< OUTPUT_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/edca_func.sdc \
	  $(call run_layout,flow/handoff.tcl,$(HANDOFF)/$*)

$(HANDOFF)/edca.lef $(HANDOFF)/edca.v &: $(BUILD)/final/edca.odb flow/abstract.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_DIR=$(@D) $(call run_layout,flow/abstract.tcl,$(@D))

$(HANDOFF)/edca.gds: $(BUILD)/final/edca.gds
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF)/edca.gds $(HANDOFF)/edca.lef $(HANDOFF)/edca.v $(foreach mode,$(MODES),$(HANDOFF)/edca_$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(HANDOFF)/edca_$(corner).lib $(HANDOFF)/edca_$(corner).spef)

# insertion delay from each clock pin to its registers, per corner, on the
# hand-off's parasitics, for the integration notes
.PHONY: insertion-delays
INSERTION := $(CHECKS)/insertion
INSERTION_LIB_FILES_slow = $(SLOW_LIB_FILES)
INSERTION_LIB_FILES_typ = $(TYP_LIB_FILES)
INSERTION_LIB_FILES_fast = $(FAST_LIB_FILES)

$(INSERTION)/%.txt: $(BUILD)/final/edca.def $(HANDOFF)/edca_%.spef constraints/func.sdc scripts/insertion_delay.tcl
	@mkdir -p $(@D)
	CORNER=$* LIB_FILES="$(INSERTION_LIB_FILES_$*)" DEF=$< SPEF=$(HANDOFF)/edca_$*.spef SDC=constraints/func.sdc \
	  openroad -no_init -exit -threads 4 scripts/insertion_delay.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; exit 1; }
	sed -n '/^insertion delay:/,$$p' $(@D)/$*.log > $@

insertion-delays: $(foreach corner,$(CORNERS),$(INSERTION)/$(corner).txt)
	cat $^

PLACED_DEF := $(PLACED_BUILD)/scan_stitch/edca.def
$(PLACED_DEF): $(BUILD)/scan_stitch/edca.odb

# picture of the placed block
PLACED_PICTURE ?= runs/edca_placed.png

$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$@ openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: $(PLACED_PICTURE)

# picture of the routed block
ROUTED_PICTURE ?= runs/edca_routed.png

$(ROUTED_PICTURE): $(BUILD)/final/edca.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1

picture-routed: $(ROUTED_PICTURE)

# picture of the routed clock nets, red where they toggle on every edge
CLOCK_PICTURE ?= runs/edca_clock.png

$(CLOCK_PICTURE): $(BUILD)/final/edca.def scripts/clock_picture.py
	python3 scripts/clock_picture.py --def $< --lef $(ADDITIONAL_LEFS) -o $@

picture-clock: $(CLOCK_PICTURE)

# picture of the spare cells over the routed clock nets, with those that a
# change in metal only uses and its new nets
SPARES_PICTURE ?= runs/edca_spares.png

$(SPARES_PICTURE): $(BUILD)/final/edca.def scripts/clock_picture.py $(ECO_EDITS)
	python3 scripts/clock_picture.py --def $< --lef $(ADDITIONAL_LEFS) --cell-lef $(SC_LEF) --spares 'spare_' \
	  $(if $(ECO_EDITS),--eco $(ECO_EDITS)) -o $@

picture-spares: $(SPARES_PICTURE)

# checks of the placed block
check: $(PLACED_DEF)
	python3 scripts/check_placed.py --def $(PLACED_DEF) --netlist $(BUILD)/synth/edca.v \
	  --settings flow/settings.mk

check-cases: $(PLACED_DEF)
	python3 scripts/check_placed.py --cases tests/cases/placed --def $(PLACED_DEF) --netlist $(BUILD)/synth/edca.v \
	  --settings flow/settings.mk

early: $(PLACED_DEF)
	signoff run signoff/edca.toml --early $(PLACED_DEF)

# equivalence of the placed netlist with the RTL: the RTL against the
# synthesized netlist, then that netlist against the placed one register by
# register
EQUIVALENCE := $(BUILD)/equivalence

equivalence: $(BUILD)/scan_stitch/edca.odb
	$(call equivalence_rtl,$(EQUIVALENCE)/rtl,$(BUILD)/synth/edca.v,$(BUILD)/synth/stages)
	$(call equivalence_layout,$(EQUIVALENCE)/placed,$(BUILD)/synth/edca.v,$(BUILD)/scan_stitch/edca.v)

# each step once on a copy of its netlist with the port axil_bvalid inverted,
# which must be refuted at that port alone. The RTL step needed 70 to 114 s
# for the run that shows the fault, so it gets 240 s. The layout step then
# runs on the placed netlist with spare cells added and must prove equal.
EQUIVALENCE_CASES := $(EQUIVALENCE)/cases
FAULT := sed -f tests/cases/equivalence/invert_bvalid.sed

equivalence-cases: $(BUILD)/scan_stitch/edca.odb
	rm -rf $(EQUIVALENCE_CASES) && mkdir -p $(EQUIVALENCE_CASES)
	$(FAULT) $(BUILD)/synth/edca.v > $(EQUIVALENCE_CASES)/synth.v
	$(FAULT) $(BUILD)/scan_stitch/edca.v > $(EQUIVALENCE_CASES)/placed.v
	python3 tests/cases/equivalence/add_spares.py < $(BUILD)/scan_stitch/edca.v > $(EQUIVALENCE_CASES)/spares.v
	$(call equivalence_case,rtl,$(EQUIVALENCE_CASES)/rtl,$(call equivalence_rtl,$(EQUIVALENCE_CASES)/rtl,$(EQUIVALENCE_CASES)/synth.v,$(BUILD)/synth/stages,240),axil_bvalid)
	$(call equivalence_case,placed,$(EQUIVALENCE_CASES)/placed,$(call equivalence_layout,$(EQUIVALENCE_CASES)/placed,$(BUILD)/synth/edca.v,$(EQUIVALENCE_CASES)/placed.v),axil_bvalid)
	$(call equivalence_layout,$(EQUIVALENCE_CASES)/spares,$(BUILD)/synth/edca.v,$(EQUIVALENCE_CASES)/spares.v)
	@echo "case spares: equal with the spare cells"

# 140 MHz speed grade
# The 120 MHz part's RTL and flow with core_clk at 7.142 ns, in a folder of
# its own.
EDCA140_BUILD ?= build/edca140
GRADE140 := BUILD=$(EDCA140_BUILD) CORE_PERIOD_NS=7.142 GRADE_SETTINGS=flow/edca140.mk \
  DESIGN_JSON=designs/edca140.json BENCH_CASES=+cases=tests/cases/edca140 SIGNOFF_CONFIG=signoff/edca140.toml \
  PLACED_PICTURE=runs/edca140_placed.png ROUTED_PICTURE=runs/edca140_routed.png CLOCK_PICTURE=runs/edca140_clock.png \
  SPARES_PICTURE=runs/edca140_spares.png

# The checks on a sign-off run read the grade's own run, not the 120 MHz
# part's, unless SIGNOFF_OUT or MUTANTS_DIR is given on the command line.
EDCA140_SIGNOFF ?= build/signoff/edca140
GRADE140 += SIGNOFF_RUN=$(EDCA140_SIGNOFF) $(if $(filter command line,$(origin SIGNOFF_OUT)),,SIGNOFF_OUT=$(EDCA140_SIGNOFF)) \
  $(if $(filter command line,$(origin MUTANTS_DIR)),,MUTANTS_DIR=$(EDCA140_SIGNOFF)/mutants)

edca140:
	$(MAKE) $(GRADE140) synth final gds handoff picture-routed

edca140-%:
	$(MAKE) $(GRADE140) $*

ci:
	scripts/ci.sh

# written by others
sim:
	tb/run.sh

model:
	model/run_models.sh build/model

clean:
	rm -rf $(BUILD)
