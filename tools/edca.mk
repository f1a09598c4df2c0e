# tool commands of the flow, included by the top-level Makefile

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# synthesis: netlist, hints and stages for the equivalence check, reports
define run_synthesis
gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(NUM_VIF) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
endef

# layout: one script of flow/ on the given input
define run_layout
laypnr -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
  || { tail -20 $(2)/$(notdir $(basename $(1))).log; exit 1; }
endef

# Checks of a stage's log that the layout tool leaves as warnings but the
# flow treats as failures: a constraint that matches nothing, an endpoint
# without a constraint, a supply pin without a net.
define check_layout_log
! grep -E 'STA-0(337|338|339|340|341|342|343|344|345|346|347|348|349|350|351|352|353|354|355|356|357|358|359|360)\b|matches nothing|no match' $(1) \
  || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

define cell_count
gatesyn counts --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  --top edca -o $(1).counts $(1) > /dev/null
endef

# equivalence, in two steps: the RTL against the synthesized netlist, then
# the synthesized netlist against a later one
# The check refuses symbolic links and inputs beside it, so each step runs in
# the real folder with its inputs one folder below. Scan outputs are taken off
# every design, and scan_en and test_mode are held at 0.
EQUIVALENCE_JOB = sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' -e 's|@SRAM_DIR@|$(SRAM_DIR)|g' \
  $(if $(2),-e 's|^budget_wall_s:.*|budget_wall_s: $(2)|') $(abspath $(1)) > job.yaml

# $(call equivalence_rtl,FOLDER,SYNTHESIZED_NETLIST,STAGES[,BUDGET_S])
define equivalence_rtl
status=0; rm -rf $(1) && mkdir -p $(1)/in && cd $(1) && cd "$$(pwd -P)" && \
gatesyn ref --top edca --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(RTL)) $(foreach macro,$(MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  --remove-port scan_out --findings findings.txt -o in/ref.v > ref.log 2>&1 && \
python3 $(abspath tools/drop_ports.py) scan_out < $(abspath $(2)) > in/net.v && \
python3 $(abspath tools/equivalence_hints.py) $(abspath $(3)) in/hints && \
$(call EQUIVALENCE_JOB,tools/equivalence.yaml,$(4)) && \
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
tail -5 eqcheck.log 2>/dev/null; exit $${status:-0}
endef

# $(call equivalence_layout,FOLDER,SYNTHESIZED_NETLIST,LAYOUT_NETLIST)
define equivalence_layout
status=0; rm -rf $(1) && mkdir -p $(1)/in && cd $(1) && cd "$$(pwd -P)" && \
python3 $(abspath tools/drop_ports.py) scan_out < $(abspath $(2)) > in/golden.v && \
python3 $(abspath tools/drop_ports.py) scan_out < $(abspath $(3)) > in/net.v && \
$(call EQUIVALENCE_JOB,tools/equivalence_layout.yaml) && \
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
tail -5 eqcheck.log 2>/dev/null; exit $${status:-0}
endef

# A planted fault counts as found with exit 1 and the waves of the
# difference. The RTL step may instead end without an answer (exit 2) once it
# has named points that differ, because its registers are free and no run
# from power-up to the difference need turn up within the budget. Anything
# else fails the case.
# $(call equivalence_case,NAME,FOLDER,STEP)
define equivalence_case
status=0; ( $(3) ) > $(2).log 2>&1 || status=$$?; \
if [ $$status -eq 1 ] && [ -s $(2)/difference.vcd ]; then \
  echo "case $(1): fails as it should, with a trace: $$(grep -m1 'Found difference for' $(2)/eqcheck.log | sed 's/.*Found/found/')"; \
elif [ $$status -eq 2 ] && grep -q 'diagnosis: points that differ' $(2)/eqcheck.log; then \
  echo "case $(1): fails as it should, without a trace: $$(grep -m1 'points that differ' $(2)/eqcheck.log | sed 's/.*diagnosis: //')"; \
else \
  echo "case $(1): exit $$status, the fault was not found"; tail -5 $(2).log; exit 1; \
fi
endef
