# Workload power of release 1.4's layout before routing

POWER_PLACED_DIR ?= $(BUILD)/power_placed
POWER_PLACED_CPUS ?= 11-14
POWER_PLACED_THREADS ?= 4
POWER_PLACED_MIN_ANNOTATED_PCT ?= 95
POWER_PLACED_SCOPE ?= workload_harness/bench/dut
POWER_PLACED_CONFIG = signoff/lic_engine_1g25_lp.toml
POWER_PLACED_DESIGN = $(BUILD)/release_1.4.json
POWER_PLACED_BENCH = $(BUILD)/release_1.4/tb/lic_engine_tb.sv
POWER_PLACED_ROUTED ?= $(BUILD)/signoff/lic_engine_1g25_lp/report.json

# Layout stages: placement before the clock tree, and the global route after it
POWER_PLACED_LAYOUT = $(BUILD)/lp/layout
POWER_PLACED_RESULTS = $(POWER_PLACED_LAYOUT)/results/asap7/lic_engine/base
POWER_PLACED_VARS = $(POWER_PLACED_LAYOUT)/objects/asap7/lic_engine/base/vars.sh
POWER_PLACED_STAGES = placed grt

POWER_NETLIST_DEF_placed = $(POWER_PLACED_LAYOUT)/lic_engine_placed.def
POWER_DEF_placed = $(POWER_NETLIST_DEF_placed)
POWER_DB_placed =
POWER_SDC_placed = $(POWER_PLACED_RESULTS)/3_place.sdc
POWER_READY_placed = $(POWER_PLACED_LAYOUT)/stamps/place.done
POWER_PARASITICS_placed = placement
POWER_CLOCK_placed = ideal
POWER_TITLE_placed = Workload power of release 1.4 at placement

POWER_NETLIST_DEF_grt = $(POWER_PLACED_RESULTS)/5_1_grt.def
POWER_DEF_grt =
POWER_DB_grt = $(POWER_PLACED_RESULTS)/5_1_grt.odb
POWER_SDC_grt = $(POWER_PLACED_RESULTS)/5_1_grt.sdc
POWER_READY_grt = $(POWER_PLACED_LAYOUT)/stamps/grt.done
POWER_PARASITICS_grt = global_routing
POWER_CLOCK_grt = propagated
POWER_TITLE_grt = Workload power of release 1.4 at global route

# Cell models of every Vt flavour, renamed from the kit's RVT models as for the scan shift check
POWER_PLACED_CELL_MODELS = $(foreach flavour,R L SL,$(patsubst $(KIT_CELL_MODELS)/%.v,\
  $(POWER_PLACED_DIR)/cells/%_$(flavour).v,$(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v)))

$(POWER_PLACED_DIR)/cells/%_R.v $(POWER_PLACED_DIR)/cells/%_L.v $(POWER_PLACED_DIR)/cells/%_SL.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(dir $@)
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $< > $(POWER_PLACED_DIR)/cells/$*_$$flavour.v; \
	done

# Sign-off settings: the workload's plusargs, the first clock's period that the bench gets last, assumed macro
# power as NAME=MW words (or none), and the power goal
power_placed_settings = $(shell $(PYTHON) -c 'import sys, json, tomllib; \
  load = lambda path: tomllib.load(open(path, "rb")); \
  config = load(sys.argv[1]); \
  includes = config.get("include") or []; \
  includes = [includes] if isinstance(includes, str) else includes; \
  tables = [load(path) for path in includes] + [config]; \
  power = {}; [power.update(table.get("power", {})) for table in tables]; \
  macro = {}; [macro.update(table.get("power", {}).get("macro_mw", {})) for table in tables]; \
  goals = [goal["max"] for table in tables for goal in table.get("goal", []) if goal.get("figure") == "power_mw"]; \
  period = json.load(open(sys.argv[2]))["clocks"][0]["period_ns"]; \
  print({"workload": power.get("workload", "") + f" +period_ns={period}", \
         "macro_mw": " ".join(f"{name}={value}" for name, value in sorted(macro.items())) or "none", \
         "goal_mw": goals[0] if len(goals) == 1 else ""}[sys.argv[3]])' \
  $(POWER_PLACED_CONFIG) $(POWER_PLACED_DESIGN) $(1))

# One session of the layout tool with the layout's flow variables
power_placed_session = set -o pipefail; bash -c '. $(POWER_PLACED_VARS) && $(2) $(PIN) $(PNR) -exit $(3)' \
  2>&1 | tee $(POWER_PLACED_DIR)/$(1)/$(4).log

.PHONY: power-placed-1.4 power-grt-1.4 power-estimates-1.4

# Keep the runs on their own cores
power-placed-1.4 power-grt-1.4: CPUS = $(POWER_PLACED_CPUS)

power-placed-1.4 power-grt-1.4: power-%-1.4: $(POWER_PLACED_CELL_MODELS)
	@test -e $(POWER_READY_$*) || { echo "power-$*-1.4: the layout stage is not finished ($(POWER_READY_$*) is missing)"; exit 1; }
	@for input in $(POWER_NETLIST_DEF_$*) $(POWER_DEF_$*) $(POWER_DB_$*) $(POWER_SDC_$*) $(POWER_PLACED_VARS) \
	  $(POWER_PLACED_CONFIG) $(POWER_PLACED_DESIGN) $(POWER_PLACED_BENCH) $(MACRO_MODELS); do \
	  test -s $$input || { echo "power-$*-1.4: $$input is missing"; exit 1; }; \
	done
	@test -n '$(value sim_gates)' || { echo "power-$*-1.4: tools/tools.mk defines no sim_gates"; exit 1; }
	@test -n '$(POWER_PLACED_CELL_MODELS)' -a -n '$(MACRO_MODELS)' || { echo "power-$*-1.4: no cell or macro models"; exit 1; }
	@workload='$(call power_placed_settings,workload)'; goal='$(call power_placed_settings,goal_mw)'; \
	  case "$$workload" in +*+period_ns=*) ;; *) echo "power-$*-1.4: no workload plusargs or period ($$workload)"; exit 1;; esac; \
	  test -n "$$goal" || { echo "power-$*-1.4: the sign-off configuration gives no single power_mw goal"; exit 1; }
	@rm -rf $(POWER_PLACED_DIR)/$*
	@mkdir -p $(POWER_PLACED_DIR)/$*
	@echo "power-$*-1.4: layout netlist from $(POWER_NETLIST_DEF_$*)"
	@$(call power_placed_session,$*,DEF_FILE=$(POWER_NETLIST_DEF_$*) NETLIST_FILE=$(POWER_PLACED_DIR)/$*/lic_engine_layout.v,\
	  scripts/layout_netlist.tcl,layout_netlist) > /dev/null
	@printf '%s\n' $(POWER_PLACED_CELL_MODELS) $(MACRO_MODELS) $(POWER_PLACED_DIR)/$*/lic_engine_layout.v \
	  $(POWER_PLACED_BENCH) scripts/power/workload_harness.sv > $(POWER_PLACED_DIR)/$*/workload.f
	@echo "power-$*-1.4: gate-level workload run ($(call power_placed_settings,workload))"
	@set -o pipefail; $(PIN) $(call sim_gates,$(POWER_PLACED_DIR)/$*/workload.f,workload_harness) \
	  --threads $(POWER_PLACED_THREADS) $(call power_placed_settings,workload) \
	  +vcd=$(POWER_PLACED_DIR)/$*/workload.vcd 2>&1 | tee $(POWER_PLACED_DIR)/$*/workload_sim.log
	@grep -q '^BENCH PASS' $(POWER_PLACED_DIR)/$*/workload_sim.log && \
	  ! grep -q '^BENCH FAIL\|^ERROR' $(POWER_PLACED_DIR)/$*/workload_sim.log || \
	  { echo "power-$*-1.4: the workload did not pass on the layout netlist"; exit 1; }
	@echo "power-$*-1.4: power at the typical corner"
	@$(call power_placed_session,$*,POWER_TITLE="$(POWER_TITLE_$*)" POWER_DEF=$(POWER_DEF_$*) POWER_DB=$(POWER_DB_$*) \
	  POWER_SDC=$(POWER_SDC_$*) POWER_PARASITICS=$(POWER_PARASITICS_$*) POWER_CLOCK=$(POWER_CLOCK_$*) \
	  POWER_VCD=$(POWER_PLACED_DIR)/$*/workload.vcd POWER_SCOPE=$(POWER_PLACED_SCOPE) POWER_READY_EVERY= \
	  POWER_THREADS=$(POWER_PLACED_THREADS) POWER_MIN_ANNOTATED_PCT=$(POWER_PLACED_MIN_ANNOTATED_PCT) \
	  POWER_MACRO_MW="$(call power_placed_settings,macro_mw)" POWER_REPORT=$(POWER_PLACED_DIR)/$*/power.rpt \
	  POWER_FIGURES=$(POWER_PLACED_DIR)/$*/power.tsv,scripts/power/layout_power.tcl,power)
	@rm -f $(POWER_PLACED_DIR)/$*/workload.vcd
	@$(PYTHON) scripts/power/power_estimates.py $(POWER_PLACED_DIR)/$*/power.tsv \
	  --goal-mw $(call power_placed_settings,goal_mw) --name power-$*-1.4

# Both estimates beside the sign-off's figures of the routed layout
power-estimates-1.4:
	@$(PYTHON) scripts/power/power_estimates.py --compare placement=$(POWER_PLACED_DIR)/placed/power.tsv \
	  global_route=$(POWER_PLACED_DIR)/grt/power.tsv --routed $(POWER_PLACED_ROUTED) \
	  --layout $(POWER_PLACED_LAYOUT)/lic_engine.final.def --out $(POWER_PLACED_DIR)/power_estimates.txt
