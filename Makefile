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

include flow/settings.mk
include tools/edca.mk
include scripts/checks.mk

RTL := $(shell sed -e '/^\s*$$/d' -e '/^\s*\(#\|\/\/\)/d' rtl/files.f)
STAGES := synth floorplan pdn scan_swap place scan_stitch

.PHONY: all synth floorplan pdn scan_swap place scan_stitch picture check check-cases \
  early equivalence ci sim model clean FORCE
FORCE:

all: check picture

# content hashes
# $(call stamp,FILES,WORDS) writes the hash of the files' content and the words
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/settings.mk flow/load.tcl constraints/func.sdc

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,rtl/files.f $(RTL) tools/synth.tcl constraints/func.sdc,$(NUM_VIF) $(SYNTH_VERSION))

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
	$(call stamp,$(BUILD)/synth/edca.v flow/floorplan.tcl $(LAYOUT_COMMON),$(PNR_VERSION))

$(BUILD)/floorplan/edca.odb: $(BUILD)/floorplan/inputs.sha $(BUILD)/synth/edca.v
	NETLIST=$(BUILD)/synth/edca.v OUTPUT_DIR=$(@D) $(call run_layout,flow/floorplan.tcl,$(@D))
	$(call check_layout_log,$(@D)/floorplan.log)

floorplan: $(BUILD)/floorplan/edca.odb

# layout stages after the floorplan: script, input stage
define layout_stage
$(BUILD)/$(1)/inputs.sha: FORCE $(BUILD)/$(2)/edca.odb
	$$(call stamp,$(BUILD)/$(2)/edca.odb flow/$(1).tcl $(LAYOUT_COMMON),$$(PNR_VERSION))

$(BUILD)/$(1)/edca.odb: $(BUILD)/$(1)/inputs.sha $(BUILD)/$(2)/edca.odb
	INPUT_DB=$(BUILD)/$(2)/edca.odb OUTPUT_DIR=$$(@D) $$(call run_layout,flow/$(1).tcl,$$(@D))
	$$(call check_layout_log,$$(@D)/$(1).log)

$(1): $(BUILD)/$(1)/edca.odb
endef

$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,scan_swap,pdn))
$(eval $(call layout_stage,place,scan_swap))
$(eval $(call layout_stage,scan_stitch,place))

PLACED_DEF := $(BUILD)/scan_stitch/edca.def
$(PLACED_DEF): $(BUILD)/scan_stitch/edca.odb

# picture of the placed block
runs/edca_placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACED_DEF) IMAGE=$@ openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: runs/edca_placed.png

# checks of the placed block
check: $(PLACED_DEF)
	python3 scripts/check_placed.py --def $(PLACED_DEF) --netlist $(BUILD)/synth/edca.v \
	  --settings flow/settings.mk

check-cases: $(PLACED_DEF)
	python3 scripts/check_placed.py --cases tests/cases/placed --def $(PLACED_DEF) --netlist $(BUILD)/synth/edca.v \
	  --settings flow/settings.mk

early: $(PLACED_DEF)
	signoff run signoff/edca.toml --early $(PLACED_DEF)

equivalence: $(BUILD)/scan_stitch/edca.odb
	$(call run_equivalence,$(BUILD)/equivalence,$(BUILD)/scan_stitch/edca.v,$(BUILD)/synth/stages)

ci: check check-cases early equivalence

# written by others
sim:
	tb/run.sh

model:
	model/run_models.sh build/model

clean:
	rm -rf $(BUILD)
