# Release 1.5, the 1.25 GHz part in a smaller L

RELEASE_1_5 = $(BUILD)/release_1.5
RELEASE_1_5_DESIGN = $(BUILD)/release_1.5.json
RELEASE_1_5_PATCH = compact/release_1.5.patch
SIGNOFF_CONFIG_1_5 = signoff/lic_engine_1g25_compact.toml
COMPACT_BUILD = $(BUILD)/compact
COMPACT_SYNTH_DIR = $(COMPACT_BUILD)/synth
COMPACT_LAYOUT = $(COMPACT_BUILD)/layout
COMPACT_LAYOUT_RESULTS = $(COMPACT_LAYOUT)/results/asap7/lic_engine/base
COMPACT_STAMPS = $(COMPACT_LAYOUT)/stamps
COMPACT_CHECKS = $(COMPACT_BUILD)/checks
COMPACT_HANDOFF = $(COMPACT_BUILD)/handoff
COMPACT_READY = $(COMPACT_STAMPS)/final.done
COMPACT_LAYOUT_VARS = $(COMPACT_LAYOUT)/objects/asap7/lic_engine/base/vars.sh
COMPACT_SDC = grade/constraints/lic_engine.func.sdc

# Release 1.4's synthesis and layout make, with release 1.5's settings and its own stage inputs
COMPACT_MAKE = $(MAKE) --no-print-directory -f lp/layout.mk -f compact/layout.mk BUILD=$(COMPACT_BUILD) \
  DESIGN_JSON=$(RELEASE_1_5_DESIGN) LP_CONFIG=compact/layout/config.mk

.PHONY: release-1.5 synth-1.5 floorplan-1.5 place-1.5 cts-1.5 grt-1.5 layout-1.5 function-1.5 design-1.5 \
  model-test-1.5 early-1.5 netlist-1.5 handoff-1.5 views-1.5 own-checks-1.5 check-views-1.5 place-picture-1.5 route-picture-1.5 \
  signoff-1.5

# Sources of release 1.5: release 1.4's copy with the patch of release 1.5, and a design description that names
# release 1.5's layout settings
release-1.5: release-1.4
	rm -rf $(RELEASE_1_5).new
	mkdir -p $(RELEASE_1_5).new $(RELEASE_1_5)
	cp -r $(RELEASE_1_4)/. $(RELEASE_1_5).new/
	patch -d $(RELEASE_1_5).new -p1 --batch --forward --no-backup-if-mismatch -r - < $(RELEASE_1_5_PATCH)
	rsync -rc --delete $(RELEASE_1_5).new/ $(RELEASE_1_5)/
	rm -rf $(RELEASE_1_5).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_5) --out $(RELEASE_1_5_DESIGN).copy
	$(PYTHON) lp/design.py $(RELEASE_1_5_DESIGN).copy --flow-config compact/layout/config.mk \
	  --out $(RELEASE_1_5_DESIGN).new
	rm $(RELEASE_1_5_DESIGN).copy
	@if cmp -s $(RELEASE_1_5_DESIGN).new $(RELEASE_1_5_DESIGN); then rm $(RELEASE_1_5_DESIGN).new; \
	else mv $(RELEASE_1_5_DESIGN).new $(RELEASE_1_5_DESIGN); fi

synth-1.5: release-1.5
	$(COMPACT_MAKE) lp-synth

floorplan-1.5 cts-1.5 grt-1.5: synth-1.5
	$(COMPACT_MAKE) $(patsubst %-1.5,%,$@)

place-1.5: synth-1.5
	$(COMPACT_MAKE) place place-ir

layout-1.5: synth-1.5
	$(COMPACT_MAKE) route

# Release 1.5 adds no function, so its netlist must equal release 1.4's
netlist-1.5: synth-1.5 synth-1.4
	@if cmp -s $(LP_SYNTH_DIR)/lic_engine.v $(COMPACT_SYNTH_DIR)/lic_engine.v; then \
	  echo "netlist-1.5: the synthesized netlist equals release 1.4's"; \
	else \
	  diff $(LP_SYNTH_DIR)/lic_engine.v $(COMPACT_SYNTH_DIR)/lic_engine.v > $(COMPACT_SYNTH_DIR)/netlist_1.4.diff; \
	  echo "netlist-1.5: the netlist differs from release 1.4's in $$(grep -c '^[<>]' $(COMPACT_SYNTH_DIR)/netlist_1.4.diff) lines, see $(COMPACT_SYNTH_DIR)/netlist_1.4.diff"; \
	  exit 1; \
	fi

# Lock, design, bench, coverage and mutant checks at 800 ps
function-1.5: release-1.5
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_5) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.5

design-1.5: release-1.5
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_5) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/design_1.5

model-test-1.5: release-1.5
	cd $(RELEASE_1_5) && $(MAKE) --no-print-directory -f model/model.mk model-test

# Constraints and taps of the placed layout
COMPACT_PLACED = $(COMPACT_LAYOUT)/lic_engine_placed

early-1.5: place-1.5
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_5) --early $(COMPACT_PLACED).def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_1.5

# Settings of the own checks and the hand-off on release 1.5's layout
COMPACT_CHECK_SETTINGS = CHECK_LAYOUT=routed CHECKS_DIR=$(COMPACT_CHECKS) CHECK_RTL_DIR=$(RELEASE_1_5)/rtl \
  CHECK_DEF=$(COMPACT_LAYOUT)/lic_engine.final.def CHECK_SCAN_CHAINS=$(COMPACT_LAYOUT)/scan_chains.final.txt \
  CHECK_SYNTH_NETLIST=$(COMPACT_SYNTH_DIR)/lic_engine.v REPORT_DEF=$(COMPACT_LAYOUT)/lic_engine.final.def \
  CHECK_SDC=$(COMPACT_SDC) CHECK_LAYOUT_VARS=$(COMPACT_LAYOUT_VARS) VIEWS_DIR=$(COMPACT_HANDOFF) \
  VIEWS_DEF=$(COMPACT_LAYOUT)/lic_engine.final.def VIEWS_SDC=$(COMPACT_SDC) CASES_DIR=$(RELEASE_1_5)/tests/cases

handoff-1.5: layout-1.5
	$(MAKE) --no-print-directory handoff HANDOFF=$(COMPACT_HANDOFF) HANDOFF_RELEASE=1.5 HANDOFF_LAYOUT=$(COMPACT_LAYOUT) \
	  HANDOFF_ODB=$(COMPACT_LAYOUT_RESULTS)/6_final.odb HANDOFF_READY=$(COMPACT_READY) \
	  HANDOFF_CHECKS_DIR=$(COMPACT_CHECKS) HANDOFF_VARS=$(COMPACT_LAYOUT_VARS) HANDOFF_FUNC_SDC=$(COMPACT_SDC) \
	  HANDOFF_CHECKS="$(COMPACT_CHECK_SETTINGS)"

views-1.5: handoff-1.5
	mkdir -p views/1.5
	cp $(addprefix $(COMPACT_HANDOFF)/,$(VIEW_FILES)) views/1.5/

# The view check reads the outline and the pin layers from flow/config.mk under the folder that it runs in, so
# release 1.5's runs in a folder of its own whose flow/config.mk takes release 1.5's settings
COMPACT_VIEWS_RUN = $(COMPACT_CHECKS)/views_run

check-views-1.5: CHECK_LAYOUT_VARS = $(COMPACT_LAYOUT_VARS)
check-views-1.5: CHECKS_DIR = $(COMPACT_CHECKS)
check-views-1.5:
	@mkdir -p $(COMPACT_VIEWS_RUN)/flow
	@echo 'include $(abspath compact/layout/config.mk)' > $(COMPACT_VIEWS_RUN)/flow/config.mk
	@$(call require_file,$(COMPACT_LAYOUT)/lic_engine.final.def,views)
	@for view in $(VIEWS_NEEDED); do \
	  test -s $(COMPACT_HANDOFF)/$$view || { echo "views: $(COMPACT_HANDOFF)/$$view is missing, run make handoff-1.5 first"; exit 1; }; \
	done
	@status=0; \
	$(call layout_check,scripts/check_views_link.tcl,views-link,NETLIST_FILE=$(COMPACT_HANDOFF)/lic_engine.v) \
	  || status=1; \
	bash -c '. $(abspath $(COMPACT_LAYOUT_VARS)) && cd $(COMPACT_VIEWS_RUN) && $(CHECK_PIN) $(PYTHON) \
	  $(abspath scripts/check_views.py) --views $(abspath $(COMPACT_HANDOFF)) \
	  --def $(abspath $(COMPACT_LAYOUT))/lic_engine.final.def --tech-lef $$TECH_LEF --sdc $(abspath $(COMPACT_SDC)) \
	  $(LIBERTY)' 2>&1 | tee $(COMPACT_CHECKS)/views.log || status=1; \
	exit $$status

own-checks-1.5:
	$(MAKE) --no-print-directory own-checks $(COMPACT_CHECK_SETTINGS) OWN_CHECKS="$(filter-out views,$(OWN_CHECKS))"
	$(MAKE) --no-print-directory check-views-1.5

# Pictures of release 1.5's layout, drawn with its own flow variables
place-picture-1.5 route-picture-1.5: LAYOUT_VARS = $(abspath $(COMPACT_LAYOUT_VARS))

place-picture-1.5:
	$(call draw_layout,$(abspath $(COMPACT_LAYOUT))/lic_engine_placed.def,runs/lic_engine_1.5_placed.png)

route-picture-1.5:
	$(call draw_layout,$(abspath $(COMPACT_LAYOUT))/lic_engine.final.def,runs/lic_engine_1.5_routed.png)

# Whole sign-off of release 1.5: its frozen start (release 1.4's layout), its layout, its hand-off views, the
# sign-off command and the own checks, with the netlist held to release 1.4's and the gate assertions on the idle run
signoff-1.5:
	status=0; \
	$(MAKE) --no-print-directory layout-1.4 || status=1; \
	$(MAKE) --no-print-directory layout-1.5 || status=1; \
	$(MAKE) --no-print-directory bump-sources BUMP_DEF=$(COMPACT_LAYOUT)/lic_engine.final.def BUMP_READY=$(COMPACT_READY) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1_5) || status=1; \
	$(MAKE) --no-print-directory handoff-1.5 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_5) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_1_5) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.5 || status=1; \
	$(MAKE) --no-print-directory netlist-1.5 || status=1; \
	$(MAKE) --no-print-directory idle-assertions-1.5 || status=1; \
	$(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=lic_engine_1g25_compact || status=1; \
	exit $$status

SIGNOFF_FLAGS_1_5 ?= $(SIGNOFF_FLAGS)

# Workload power of release 1.5 before routing: release 1.4's own power runs on release 1.5's layout
COMPACT_POWER_SETTINGS = POWER_PLACED_DIR=$(BUILD)/power_placed_1.5 POWER_PLACED_CONFIG=$(SIGNOFF_CONFIG_1_5) \
  POWER_PLACED_DESIGN=$(RELEASE_1_5_DESIGN) POWER_PLACED_BENCH=$(RELEASE_1_5)/tb/lic_engine_tb.sv \
  POWER_PLACED_ROUTED=$(BUILD)/signoff/lic_engine_1g25_compact/report.json POWER_PLACED_LAYOUT=$(COMPACT_LAYOUT) \
  POWER_TITLE_placed="Workload power of release 1.5 at placement" \
  POWER_TITLE_grt="Workload power of release 1.5 at global route"

.PHONY: power-placed-1.5 power-grt-1.5 power-estimates-1.5
power-placed-1.5 power-grt-1.5 power-estimates-1.5:
	$(MAKE) --no-print-directory $(@:%-1.5=%-1.4) $(COMPACT_POWER_SETTINGS)

# Gate-closed assertions in the idle run: the idle power harness on a copy of release 1.5's RTL, with the
# assertions live. IDLE_ASSERTIONS_FAULT names a patch of compact/faults/ that damages the copy, on which the run
# must fail.
include tools/compact/sim.mk

IDLE_ASSERTIONS_DIR = $(BUILD)/signoff/idle_1.5
IDLE_ASSERTIONS_COPY = $(IDLE_ASSERTIONS_DIR)/release
IDLE_ASSERTIONS_CASES = $(RELEASE_1_5)/tests/cases
IDLE_ASSERTIONS_GATE_MODEL = $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
IDLE_ASSERTIONS_FAULT ?=

.PHONY: idle-assertions-1.5
idle-assertions-1.5: CPUS = $(IDLE_CPUS)
idle-assertions-1.5: release-1.5
	@test -n '$(value sim_assertions)' || { echo "idle-assertions-1.5: tools/compact/sim.mk defines no sim_assertions"; exit 1; }
	@for input in $(RELEASE_1_5_DESIGN) $(IDLE_ASSERTIONS_CASES)/workload/stim.hex scripts/power/idle_harness.sv \
	  $(IDLE_ASSERTIONS_GATE_MODEL) $(IDLE_ASSERTIONS_FAULT); do \
	  test -s $$input || { echo "idle-assertions-1.5: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(IDLE_ASSERTIONS_DIR)
	@mkdir -p $(IDLE_ASSERTIONS_COPY)
	@cp -r $(RELEASE_1_5)/rtl $(RELEASE_1_5)/tb $(IDLE_ASSERTIONS_COPY)/
	@if [ -n "$(IDLE_ASSERTIONS_FAULT)" ]; then \
	  echo "idle-assertions-1.5: damaging the copy with $(IDLE_ASSERTIONS_FAULT)"; \
	  patch -p1 -d $(IDLE_ASSERTIONS_COPY) --batch -i $(abspath $(IDLE_ASSERTIONS_FAULT)) || exit 1; \
	fi
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_1_5_DESIGN) \
	  | sed 's|^$(RELEASE_1_5)/|$(IDLE_ASSERTIONS_COPY)/|' > $(IDLE_ASSERTIONS_DIR)/idle.f
	@if grep -v '^$(IDLE_ASSERTIONS_COPY)/' $(IDLE_ASSERTIONS_DIR)/idle.f; then \
	  echo "idle-assertions-1.5: these design files lie outside $(RELEASE_1_5)"; exit 1; \
	fi
	@printf '%s\n' $(addprefix $(IDLE_ASSERTIONS_COPY)/,$(MACRO_MODELS)) $(IDLE_ASSERTIONS_GATE_MODEL) \
	  scripts/power/idle_harness.sv >> $(IDLE_ASSERTIONS_DIR)/idle.f
	@count=$$(cat $$(grep '/rtl/' $(IDLE_ASSERTIONS_DIR)/idle.f) | grep -c '_gate_closed: assert property'); \
	test "$$count" -gt 0 || { echo "idle-assertions-1.5: the RTL holds no gate-closed assertion"; exit 1; }; \
	echo "idle-assertions-1.5: RTL idle run with $$count gate-closed assertion statements"
	@set -o pipefail; status=0; \
	$(PIN) $(call sim_assertions,$(IDLE_ASSERTIONS_DIR)/idle.f,idle_harness) +cases=$(IDLE_ASSERTIONS_CASES) \
	  +case=workload +settle=$(IDLE_SETTLE) +window=$(IDLE_WINDOW) +vcd=/dev/null 2>&1 \
	  | tee $(IDLE_ASSERTIONS_DIR)/idle_sim.log || status=$$?; \
	failures=$$(grep -c '^ERROR: .*_gate is open' $(IDLE_ASSERTIONS_DIR)/idle_sim.log); \
	if [ "$$failures" -gt 0 ]; then \
	  echo "idle-assertions-1.5: FAIL, $$failures gate-closed assertion failures, first:"; \
	  grep -m 1 '^ERROR: .*_gate is open' $(IDLE_ASSERTIONS_DIR)/idle_sim.log; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^idle: PASS' $(IDLE_ASSERTIONS_DIR)/idle_sim.log; then \
	  echo "idle-assertions-1.5: FAIL, the idle run did not pass (exit $$status)"; exit 1; \
	fi
	@echo "idle-assertions-1.5: PASS, no gate opened where it must be closed"

# Global-route congestion in the south pin window between the tall pairs, release 1.4 against release 1.5. The map
# comes from the open tools' router on each layout's globally routed DEF, since the layout tool writes no map.
CONGESTION_DIR = $(BUILD)/congestion

.PHONY: congestion-1.5
congestion-1.5:
	@mkdir -p $(CONGESTION_DIR)
	@for release in lp compact; do \
	  test -s $(BUILD)/$$release/layout/results/asap7/lic_engine/base/5_1_grt.def || \
	    { echo "congestion-1.5: the global route of build/$$release is missing"; exit 1; }; \
	  bash -c "cd $(FLOW_HOME) && . $(abspath $(BUILD))/$$release/layout/objects/asap7/lic_engine/base/vars.sh && \
	    MAP_DEF=$(abspath $(BUILD))/$$release/layout/results/asap7/lic_engine/base/5_1_grt.def \
	    MAP_FILE=$(abspath $(CONGESTION_DIR))/$$release.csv QT_QPA_PLATFORM=offscreen \
	    $(CHECK_PIN) openroad -gui -no_init -exit $(abspath scripts/congestion_map.tcl)" \
	    > $(CONGESTION_DIR)/$$release.log 2>&1 || { echo "congestion-1.5: the map of build/$$release failed"; exit 1; }; \
	done
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/lp.csv --window 59.02 0 105.35 6 --name "release 1.4 south window"
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/compact.csv --window 59.02 0 92.02 6 \
	  --name "release 1.5 south window"
