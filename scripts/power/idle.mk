# Idle power of releases 1.3 and 1.4

IDLE_DIR = $(BUILD)/idle_power
IDLE_RELEASES = 1.3 1.4
IDLE_CPUS ?= 11-14
IDLE_THREADS ?= 4
IDLE_SETTLE ?= 3000
IDLE_WINDOW ?= 5000
IDLE_MIN_ANNOTATED_PCT ?= 95
IDLE_SCOPE ?= idle_harness/dut

# Routed layouts, each with its own flow's parasitics and constraints
IDLE_LAYOUT_1.3 = $(BUILD)/eco13/layout
IDLE_DEF_1.3 = $(IDLE_LAYOUT_1.3)/lic_engine.final.def
IDLE_SPEF_1.3 = $(IDLE_LAYOUT_1.3)/lic_engine.final.spef
IDLE_SDC_1.3 = $(IDLE_LAYOUT_1.3)/lic_engine.final.sdc
IDLE_VARS_1.3 = $(IDLE_LAYOUT_1.3)/objects/asap7/lic_engine/eco13/vars.sh
IDLE_READY_1.3 = $(BUILD)/eco13/stamps/final.done
IDLE_CONFIG_1.3 = signoff/lic_engine_1g25_eco1.toml
IDLE_CASES_1.3 = $(BUILD)/release_1.3/tests/cases

IDLE_LAYOUT_1.4 = $(BUILD)/lp/layout
IDLE_RESULTS_1.4 = $(IDLE_LAYOUT_1.4)/results/asap7/lic_engine/base
IDLE_DEF_1.4 = $(IDLE_LAYOUT_1.4)/lic_engine.final.def
IDLE_SPEF_1.4 = $(IDLE_RESULTS_1.4)/6_final.spef
IDLE_SDC_1.4 = $(IDLE_RESULTS_1.4)/6_final.sdc
IDLE_VARS_1.4 = $(IDLE_LAYOUT_1.4)/objects/asap7/lic_engine/base/vars.sh
IDLE_READY_1.4 = $(IDLE_LAYOUT_1.4)/stamps/final.done
IDLE_CONFIG_1.4 = signoff/lic_engine_1g25_lp.toml
IDLE_CASES_1.4 = $(BUILD)/release_1.4/tests/cases

# Cell models of every Vt flavour, renamed from the kit's RVT models as for the scan shift check
IDLE_CELL_MODELS = $(foreach flavour,R L SL,$(patsubst $(KIT_CELL_MODELS)/%.v,$(IDLE_DIR)/cells/%_$(flavour).v,\
  $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v)))

$(IDLE_DIR)/cells/%_R.v $(IDLE_DIR)/cells/%_L.v $(IDLE_DIR)/cells/%_SL.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $< > $(IDLE_DIR)/cells/$*_$$flavour.v; \
	done

# Assumed power of each macro type: the sign-off configuration's [power] macro_mw over that of the limits it
# includes, as NAME=MW words, or none
idle_macro_mw = $(shell $(PYTHON) -c 'import sys, tomllib; \
  load = lambda path: tomllib.load(open(path, "rb")); \
  config = load(sys.argv[1]); \
  includes = config.get("include") or []; \
  includes = [includes] if isinstance(includes, str) else includes; \
  table = {}; \
  [table.update(load(path).get("power", {}).get("macro_mw", {})) for path in includes]; \
  table.update(config.get("power", {}).get("macro_mw", {})); \
  print(" ".join(f"{name}={value}" for name, value in sorted(table.items())) or "none")' $(1))

# One session of the layout tool with a layout's flow variables
idle_session = set -o pipefail; bash -c '. $(IDLE_VARS_$(1)) && $(2) $(PIN) $(PNR) -exit $(3)' \
  2>&1 | tee $(IDLE_DIR)/$(1)/$(4).log

.PHONY: idle-power $(addprefix idle-power-,$(IDLE_RELEASES))

# Keep the runs on their own cores
idle-power $(addprefix idle-power-,$(IDLE_RELEASES)): CPUS = $(IDLE_CPUS)

$(addprefix idle-power-,$(IDLE_RELEASES)): idle-power-%: $(IDLE_CELL_MODELS)
	@test -e $(IDLE_READY_$*) || { echo "idle-power-$*: the layout is not finished ($(IDLE_READY_$*) is missing)"; exit 1; }
	@for input in $(IDLE_DEF_$*) $(IDLE_SPEF_$*) $(IDLE_SDC_$*) $(IDLE_VARS_$*) $(IDLE_CONFIG_$*) \
	  $(IDLE_CASES_$*)/workload/stim.hex; do \
	  test -s $$input || { echo "idle-power-$*: $$input is missing"; exit 1; }; \
	done
	@test -n '$(value sim_gates)' || { echo "idle-power-$*: tools/tools.mk defines no sim_gates"; exit 1; }
	@test -n '$(IDLE_CELL_MODELS)' -a -n '$(MACRO_MODELS)' || { echo "idle-power-$*: no cell or macro models"; exit 1; }
	@rm -rf $(IDLE_DIR)/$*
	@mkdir -p $(IDLE_DIR)/$*
	@echo "idle-power-$*: layout netlist from $(IDLE_DEF_$*)"
	@$(call idle_session,$*,DEF_FILE=$(IDLE_DEF_$*) NETLIST_FILE=$(IDLE_DIR)/$*/lic_engine_layout.v,\
	  scripts/layout_netlist.tcl,layout_netlist) > /dev/null
	@printf '%s\n' $(IDLE_CELL_MODELS) $(MACRO_MODELS) $(IDLE_DIR)/$*/lic_engine_layout.v \
	  scripts/power/idle_harness.sv > $(IDLE_DIR)/$*/idle.f
	@echo "idle-power-$*: gate-level idle run"
	@set -o pipefail; $(PIN) $(call sim_gates,$(IDLE_DIR)/$*/idle.f,idle_harness) \
	  +cases=$(IDLE_CASES_$*) +case=workload +settle=$(IDLE_SETTLE) +window=$(IDLE_WINDOW) \
	  +vcd=$(IDLE_DIR)/$*/idle.vcd $(IDLE_PLUSARGS) 2>&1 | tee $(IDLE_DIR)/$*/idle_sim.log
	@grep -q '^idle: PASS' $(IDLE_DIR)/$*/idle_sim.log || { echo "idle-power-$*: the idle run did not pass"; exit 1; }
	@echo "idle-power-$*: power at the typical corner"
	@$(call idle_session,$*,POWER_TITLE="Idle power of release $* at the typical corner" POWER_DEF=$(IDLE_DEF_$*) \
	  POWER_SDC=$(IDLE_SDC_$*) POWER_PARASITICS=$(IDLE_SPEF_$*) POWER_CLOCK=propagated \
	  POWER_VCD=$(IDLE_DIR)/$*/idle.vcd POWER_SCOPE=$(IDLE_SCOPE) POWER_READY_EVERY=6 POWER_THREADS=$(IDLE_THREADS) \
	  POWER_MIN_ANNOTATED_PCT=$(IDLE_MIN_ANNOTATED_PCT) POWER_MACRO_MW="$(call idle_macro_mw,$(IDLE_CONFIG_$*))" \
	  POWER_REPORT=$(IDLE_DIR)/$*/idle_power.rpt POWER_FIGURES=$(IDLE_DIR)/$*/idle_power.tsv,\
	  scripts/power/layout_power.tcl,idle_power)

# Both releases side by side, as text and as tab-separated values
idle-power: $(addprefix idle-power-,$(IDLE_RELEASES))
	@awk -F '\t' -v releases="$(IDLE_RELEASES)" ' \
	  FNR == 1 { file++; next } \
	  { if (file == 1) order[++rows] = $$1; value[$$1, file] = $$2; units[$$1] = $$3 } \
	  END { \
	    count = split(releases, names, " "); \
	    if (file != count) { print "idle-power: expected " count " figure files, read " file > "/dev/stderr"; exit 1 } \
	    line = "figure"; for (r = 1; r <= count; r++) line = line "\t" names[r]; print line "\tunit"; \
	    for (i = 1; i <= rows; i++) { \
	      line = order[i]; \
	      for (r = 1; r <= count; r++) { \
	        if (!((order[i], r) in value)) { print "idle-power: no " order[i] " for " names[r] > "/dev/stderr"; exit 1 } \
	        line = line "\t" value[order[i], r] }; \
	      print line "\t" units[order[i]] } }' \
	  $(foreach release,$(IDLE_RELEASES),$(IDLE_DIR)/$(release)/idle_power.tsv) > $(IDLE_DIR)/idle_power.tsv
	@column -t -s "$$(printf '\t')" $(IDLE_DIR)/idle_power.tsv > $(IDLE_DIR)/idle_power.txt
	@cat $(IDLE_DIR)/idle_power.txt
