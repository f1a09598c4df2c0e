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
  $(if $(2),-e 's|^budget_wall_s:.*|budget_wall_s: $(2)|') \
  $(if $(EQUIVALENCE_THREADS),-e 's|^threads:.*|threads: $(EQUIVALENCE_THREADS)|') $(abspath $(1)) > job.yaml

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

# A planted fault counts as found only with exit 1, its waves, and a report
# whose every difference lies at the planted port or register. Exit 2 is no
# answer and fails the case, also where the diagnosis names points that differ.
# $(call equivalence_case,NAME,FOLDER,STEP,POINT)
define equivalence_case
status=0; ( $(3) ) > $(2).log 2>&1 || status=$$?; \
report_status=0; verdict=$$(python3 $(abspath tools/equivalence_verdict.py) $(2)/report.json '$(4)' 2>&1) || report_status=$$?; \
if [ $$status -eq 1 ] && [ $$report_status -eq 0 ] && [ -s $(2)/difference.vcd ]; then \
  echo "case $(1): fails as it should, $$verdict"; \
else \
  echo "case $(1): exit $$status, not refuted at $(4) alone: $$verdict"; tail -5 $(2).log; exit 1; \
fi
endef
