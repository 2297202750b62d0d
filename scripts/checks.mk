# Own target checks of lic_engine

# The simulator's command lines come from tools/tools.mk, each called with a file list and a top:
# sim_four_state (from unknown registers, design assertions off), sim_zero_start (registers start at 0) and
# sim_gates (kit cell models, specify blocks off).

CHECKS_DIR = $(BUILD)/checks
CHECK_CPUS ?= 11-14
CHECK_PIN = taskset -c $(CHECK_CPUS)
CHECK_RTL_DIR ?= rtl
CHECK_RTL_FILES = $(patsubst rtl/%,$(CHECK_RTL_DIR)/%,$(RTL_FILES))
CHECK_SYNTH_NETLIST ?= $(BUILD)/synth/lic_engine.v
CASES_DIR ?= tests/cases

# Layout under check: placed (before cloning) or routed
CHECK_LAYOUT ?= placed
ifeq ($(CHECK_LAYOUT),routed)
CHECK_DEF ?= $(BUILD)/layout/lic_engine.final.def
CHECK_SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.final.txt
else
CHECK_DEF ?= $(BUILD)/layout/lic_engine_placed.def
CHECK_SCAN_CHAINS ?= $(BUILD)/layout/scan_chains.txt
endif
CHECK_LAYOUT_VARS ?= $(BUILD)/layout/objects/asap7/lic_engine/base/vars.sh
CHECK_SDC ?= constraints/lic_engine.func.sdc
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/models/fakeram7_2048x39.v tb/models/fakeregfile_64x64.v tb/models/fakeregfile_128x64.v

OWN_CHECKS = latency stage-balance fanout vt xprop scan-shift views

# Stop a check whose tool hook or input is missing
require_hook = test -n '$(value $(1))' || { echo "$(2): tools/tools.mk defines no $(1)"; exit 1; }
require_file = test -s $(1) || { echo "$(2): $(1) is missing"; exit 1; }

# Run a script in the layout tool with the flow's variables
layout_check = set -o pipefail; $(call require_file,$(CHECK_LAYOUT_VARS),$(2)); \
  bash -c '. $(CHECK_LAYOUT_VARS) && $(3) $(CHECK_PIN) $(PNR) -exit $(1)' 2>&1 | tee $(CHECKS_DIR)/$(2).log

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# A check that passes with a miss that signoff/pending lists leaves CHECK.listed in the checks folder
own-checks:
	@passed=0; listed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own checks: $$check"; \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check; then \
	    failed=$$((failed + 1)); \
	    echo "own checks: $$check failed"; \
	  elif [ -f $(CHECKS_DIR)/$$check.listed ]; then \
	    listed=$$((listed + 1)); \
	    echo "own checks: $$check missed, listed in signoff/pending"; \
	  else \
	    passed=$$((passed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$listed listed misses, $$failed failed"; \
	test $$failed -eq 0

$(CHECKS_DIR):
	mkdir -p $@

# Latency from acceptance to the interval registers of cycle 17, with the output always ready and with
# back-pressure that holds the pipeline, at every bit depth, in binary mode, with early closes and with scan_mode
# high
LATENCY_RUNS = "+case=workload" "+case=binary" "+case=noise +ready_pct=30 +seed=2" "+case=wide" \
  "+case=stripes +ready_pct=60 +seed=3" "+case=stall +valid_pct=70 +ready_pct=50 +seed=10" \
  "+case=holds +ready_pct=15 +seed=5" "+case=early_close +cases=$(LATENCY_CASES)" "+case=tagwrap" \
  "+case=stripes +scan_mode"

# The early-close case comes from the release's model, beside its bench cases
LATENCY_MODEL = $(dir $(patsubst %/,%,$(dir $(CASES_DIR))))model
LATENCY_CASES = $(CHECKS_DIR)/cases

# Every release misses the limit in the pixels that an early close holds, which signoff/pending lists, so the
# verdict passes that miss alone and writes it to latency.listed for the summary of the own checks.
LATENCY_PENDING_KEY = latency-held-pixel

check-latency: | $(CHECKS_DIR)
	@$(call require_hook,sim_zero_start,latency)
	@rm -f $(CHECKS_DIR)/latency.listed
	@printf '%s\n' $(CHECK_RTL_FILES) $(MACRO_MODELS) $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  scripts/engine_harness.sv > $(CHECKS_DIR)/latency.f
	@rm -rf $(LATENCY_CASES)
	@$(PYTHON) scripts/latency_cases.py --model $(LATENCY_MODEL) --out $(LATENCY_CASES)
	@for run in $(LATENCY_RUNS); do \
	  echo "latency run: $$run"; \
	  case "$$run" in *+cases=*) cases= ;; *) cases=+cases=$(CASES_DIR) ;; esac; \
	  $(CHECK_PIN) $(call sim_zero_start,$(CHECKS_DIR)/latency.f,engine_harness) $$run +check=latency $$cases; \
	  echo "latency run status: $$?"; \
	done 2>&1 | tee $(CHECKS_DIR)/latency.log
	@status=0; $(PYTHON) scripts/latency_verdict.py $(CHECKS_DIR)/latency.log --pending signoff/pending \
	  --key $(LATENCY_PENDING_KEY) --listed $(CHECKS_DIR)/latency.listed > $(CHECKS_DIR)/latency.verdict || status=1; \
	  cat $(CHECKS_DIR)/latency.verdict; exit $$status

# Worst path into each stage's registers at the slow corner
check-stage-balance: | $(CHECKS_DIR)
	@$(call require_file,$(CHECK_DEF),stage-balance)
	@$(call layout_check,scripts/stage_balance.tcl,stage-balance,DEF_FILE=$(CHECK_DEF) SDC_FILE=$(CHECK_SDC) \
	  SPEF_FILE=$(CHECKS_DIR)/stage-balance.spef)

# Latency and stage-balance report of the routed layout for the hand-off
REPORT_DEF ?= $(BUILD)/layout/lic_engine.final.def
REPORT_SCRIPT ?= scripts/stage_report.tcl
STAGE_REPORT = $(CHECKS_DIR)/stage_report.txt

.PHONY: stage-report
stage-report: | $(CHECKS_DIR)
	@rm -f $(STAGE_REPORT) $(CHECKS_DIR)/stage-report.timing.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-latency
	@$(call require_file,$(REPORT_DEF),stage-report)
	@$(call layout_check,$(REPORT_SCRIPT),stage-report,DEF_FILE=$(REPORT_DEF) SDC_FILE=$(CHECK_SDC) \
	  SPEF_FILE=$(CHECKS_DIR)/stage-report.spef REPORT_PART=$(CHECKS_DIR)/stage-report.timing.txt)
	@$(PYTHON) scripts/stage_report.py --latency $(CHECKS_DIR)/latency.log \
	  --timing $(CHECKS_DIR)/stage-report.timing.txt --out $(STAGE_REPORT)

# Sinks of the stripe-select and advance registers
check-fanout: | $(CHECKS_DIR)
	@$(call require_file,$(CHECK_DEF),fanout)
	@$(call layout_check,scripts/fanout.tcl,fanout,DEF_FILE=$(CHECK_DEF))

# SLVT share of the synthesized and laid-out cells
check-vt: | $(CHECKS_DIR)
	@set -o pipefail; tclsh scripts/vt_share.tcl $(CHECK_SYNTH_NETLIST) $(CHECK_DEF) 2>&1 | tee $(CHECKS_DIR)/vt.log

# Control outputs from an unknown start, through reset and a case with gaps and back-pressure
check-xprop: | $(CHECKS_DIR)
	@$(call require_hook,sim_four_state,xprop)
	@printf '%s\n' $(CHECK_RTL_FILES) $(MACRO_MODELS) $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  scripts/engine_harness.sv > $(CHECKS_DIR)/xprop.f
	@set -o pipefail; $(CHECK_PIN) $(call sim_four_state,$(CHECKS_DIR)/xprop.f,engine_harness) \
	  +case=stall +valid_pct=70 +ready_pct=50 +seed=10 +check=xprop +cases=$(CASES_DIR) 2>&1 | tee $(CHECKS_DIR)/xprop.log

# Scan shift through the stitched chains of the layout's netlist
# The kit models only the RVT cells. The LVT and SLVT copies are renamed in the build folder, because the
# flavours differ in timing alone.
CELL_MODELS = $(foreach flavour,R L SL,$(patsubst $(KIT_CELL_MODELS)/%.v,$(CHECKS_DIR)/cells/%_$(flavour).v,\
  $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v)))

$(CHECKS_DIR)/cells/%_R.v $(CHECKS_DIR)/cells/%_L.v $(CHECKS_DIR)/cells/%_SL.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $< > $(CHECKS_DIR)/cells/$*_$$flavour.v; \
	done

check-scan-shift: $(CELL_MODELS) | $(CHECKS_DIR)
	@$(call require_hook,sim_gates,scan-shift)
	@$(call require_file,$(CHECK_DEF),scan-shift)
	@$(call require_file,$(CHECK_SCAN_CHAINS),scan-shift)
	@$(call layout_check,scripts/layout_netlist.tcl,layout-netlist,DEF_FILE=$(CHECK_DEF) \
	  NETLIST_FILE=$(CHECKS_DIR)/lic_engine_layout.v) > /dev/null
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECKS_DIR)/lic_engine_layout.v scripts/scan_harness.sv \
	  > $(CHECKS_DIR)/scan.f
	@set -o pipefail; $(CHECK_PIN) $(call sim_gates,$(CHECKS_DIR)/scan.f,scan_harness) +chains=$(CHECK_SCAN_CHAINS) \
	  2>&1 | tee $(CHECKS_DIR)/scan-shift.log

# Hand-off views as integration reads them: the abstract against the flow's outline, pin and layer settings and the
# routed straps, both timing views against the port budgets, the scan chains against the netlist, and the netlist's
# link against the kit's and the macros' views
VIEWS_DIR ?= $(BUILD)/handoff
VIEWS_DEF ?= $(BUILD)/layout/lic_engine.final.def
VIEWS_SDC ?= constraints/lic_engine.func.sdc
VIEWS_NEEDED = lic_engine.lef lic_engine_slow.lib lic_engine_fast.lib lic_engine.v lic_engine.scan.toml

check-views: | $(CHECKS_DIR)
	@for view in $(VIEWS_NEEDED); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "views: $(VIEWS_DIR)/$$view is missing, run make handoff first"; exit 1; }; \
	done
	@$(call require_file,$(VIEWS_DEF),views)
	@status=0; \
	$(call layout_check,scripts/check_views_link.tcl,views-link,NETLIST_FILE=$(VIEWS_DIR)/lic_engine.v) || status=1; \
	bash -c '. $(CHECK_LAYOUT_VARS) && $(CHECK_PIN) $(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) \
	  --def $(VIEWS_DEF) --tech-lef $$TECH_LEF --sdc $(VIEWS_SDC) \
	  $(LIBERTY)' 2>&1 | tee $(CHECKS_DIR)/views.log || status=1; \
	exit $$status
