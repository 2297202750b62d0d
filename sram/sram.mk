# Release 1.6, the 1.25 GHz part with its CDF store in two single-port SRAMs

RELEASE_1_6 = $(BUILD)/release_1.6
RELEASE_1_6_DESIGN = $(BUILD)/release_1.6.json
RELEASE_1_6_PATCH = sram/release_1.6.patch
SIGNOFF_CONFIG_1_6 = signoff/lic_engine_1g25_sram.toml
SRAM_BUILD = $(BUILD)/sram
SRAM_SYNTH_DIR = $(SRAM_BUILD)/synth
SRAM_LAYOUT = $(SRAM_BUILD)/layout
SRAM_LAYOUT_RESULTS = $(SRAM_LAYOUT)/results/asap7/lic_engine/base
SRAM_STAMPS = $(SRAM_LAYOUT)/stamps
SRAM_CHECKS = $(SRAM_BUILD)/checks
SRAM_HANDOFF = $(SRAM_BUILD)/handoff
SRAM_READY = $(SRAM_STAMPS)/final.done
SRAM_LAYOUT_VARS = $(SRAM_LAYOUT)/objects/asap7/lic_engine/base/vars.sh
SRAM_MACRO_MODELS = tb/models/fakeram7_2048x39.v sram/models/fakeram7_64x256.v tb/models/fakeregfile_128x64.v

# Release 1.4's constraints of both modes, with the SRAM of the CDF store among the derated macros
SRAM_SDC = $(SRAM_BUILD)/constraints/lic_engine.func.sdc

$(SRAM_SDC): grade/constraints/lic_engine.func.sdc sram/constraints/func_sdc.patch
	@mkdir -p $(@D)
	patch --batch --quiet -o $(abspath $@) grade/constraints/lic_engine.func.sdc < sram/constraints/func_sdc.patch

SRAM_SHIFT_SDC = $(SRAM_BUILD)/constraints/lic_engine.shift.sdc

$(SRAM_SHIFT_SDC): constraints/lic_engine.shift.sdc sram/constraints/shift_sdc.patch
	@mkdir -p $(@D)
	patch --batch --quiet -o $(abspath $@) constraints/lic_engine.shift.sdc < sram/constraints/shift_sdc.patch

# Release 1.4's synthesis and layout make, with release 1.6's settings and its own stage inputs
SRAM_MAKE = $(MAKE) --no-print-directory -f lp/layout.mk -f sram/layout.mk BUILD=$(SRAM_BUILD) \
  DESIGN_JSON=$(RELEASE_1_6_DESIGN) LP_CONFIG=sram/layout/config.mk LP_SDC=$(SRAM_SDC)

.PHONY: release-1.6 synth-1.6 floorplan-1.6 place-1.6 cts-1.6 grt-1.6 layout-1.6 function-1.6 design-1.6 \
  model-test-1.6 sram-sdc-1.6 signoff-1.6

sram-sdc-1.6: $(SRAM_SDC) $(SRAM_SHIFT_SDC)

# Sources of release 1.6: release 1.5's copy with the patch of release 1.6, and a design description that names
# release 1.6's layout settings and constraints
release-1.6: release-1.5 $(SRAM_SDC) $(SRAM_SHIFT_SDC)
	rm -rf $(RELEASE_1_6).new
	mkdir -p $(RELEASE_1_6).new $(RELEASE_1_6)
	cp -r $(RELEASE_1_5)/. $(RELEASE_1_6).new/
	patch -d $(RELEASE_1_6).new -p1 --batch --forward --no-backup-if-mismatch -r - < $(RELEASE_1_6_PATCH)
	rsync -rc --delete $(RELEASE_1_6).new/ $(RELEASE_1_6)/
	rm -rf $(RELEASE_1_6).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_6) --out $(RELEASE_1_6_DESIGN).copy
	$(PYTHON) lp/design.py $(RELEASE_1_6_DESIGN).copy --flow-config sram/layout/config.mk --sdc $(SRAM_SDC) \
	  --out $(RELEASE_1_6_DESIGN).new
	rm $(RELEASE_1_6_DESIGN).copy
	@if cmp -s $(RELEASE_1_6_DESIGN).new $(RELEASE_1_6_DESIGN); then rm $(RELEASE_1_6_DESIGN).new; \
	else mv $(RELEASE_1_6_DESIGN).new $(RELEASE_1_6_DESIGN); fi

synth-1.6: release-1.6
	$(SRAM_MAKE) lp-synth

floorplan-1.6 cts-1.6 grt-1.6: synth-1.6
	$(SRAM_MAKE) $(patsubst %-1.6,%,$@)

place-1.6: synth-1.6
	$(SRAM_MAKE) place place-ir

layout-1.6: synth-1.6
	$(SRAM_MAKE) route

# Lock, design, bench, coverage and mutant checks at 800 ps
function-1.6: release-1.6
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_6) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.6

design-1.6: release-1.6
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_6) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/design_1.6

model-test-1.6: release-1.6
	cd $(RELEASE_1_6) && $(MAKE) --no-print-directory -f model/model.mk model-test

# Release 1.6's synthesis against release 1.4's: cells, registers, clock gates and the warnings against release
# 1.6's own list
.PHONY: synth-compare-1.6 check-synth-warnings-1.6
synth-compare-1.6: synth-1.6 synth-1.4
	@for dir in $(LP_SYNTH_DIR) $(SRAM_SYNTH_DIR); do \
	  test -s $$dir/lic_engine.summary.txt || { echo "synth-compare-1.6: $$dir/lic_engine.summary.txt is missing"; exit 1; }; \
	done
	@echo "release 1.4 | release 1.6"
	@head -n 10 $(LP_SYNTH_DIR)/lic_engine.summary.txt > $(SRAM_SYNTH_DIR)/summary_1.4.txt
	@head -n 10 $(SRAM_SYNTH_DIR)/lic_engine.summary.txt > $(SRAM_SYNTH_DIR)/summary_1.6.txt
	@paste -d '|' $(SRAM_SYNTH_DIR)/summary_1.4.txt $(SRAM_SYNTH_DIR)/summary_1.6.txt
	@grep -h '^Warning' $(LP_SYNTH_DIR)/synth.log | sed 's|build/release_1.4/||' > $(SRAM_SYNTH_DIR)/warnings_1.4.txt
	@grep -h '^Warning' $(SRAM_SYNTH_DIR)/synth.log | sed 's|build/release_1.6/||' > $(SRAM_SYNTH_DIR)/warnings_1.6.txt
	@diff $(SRAM_SYNTH_DIR)/warnings_1.4.txt $(SRAM_SYNTH_DIR)/warnings_1.6.txt; true

check-synth-warnings-1.6: synth-1.6
	$(MAKE) --no-print-directory check-synth-warnings SYNTH_LOG=$(SRAM_SYNTH_DIR)/synth.log \
	  SYNTH_WARNINGS=tools/sram/synth_warnings.toml WARNINGS_SOURCES=$(RELEASE_1_6)

# Constraints and taps of the placed layout
SRAM_PLACED = $(SRAM_LAYOUT)/lic_engine_placed

.PHONY: early-1.6 handoff-1.6 views-1.6 own-checks-1.6 lef-1.6 place-picture-1.6 route-picture-1.6
early-1.6: place-1.6
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_6) --early $(SRAM_PLACED).def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_1.6

# Settings of the own checks and the hand-off on release 1.6's layout. The stage report runs release 1.6's copy,
# which names the SRAM banks and the write-back in cycle 14, and the simulations take the SRAM's model.
SRAM_STAGE_REPORT = $(SRAM_LAYOUT)/stage_report.tcl
SRAM_CHECK_SETTINGS = CHECK_LAYOUT=routed CHECKS_DIR=$(SRAM_CHECKS) CHECK_RTL_DIR=$(RELEASE_1_6)/rtl \
  CHECK_DEF=$(SRAM_LAYOUT)/lic_engine.final.def CHECK_SCAN_CHAINS=$(SRAM_LAYOUT)/scan_chains.final.txt \
  CHECK_SYNTH_NETLIST=$(SRAM_SYNTH_DIR)/lic_engine.v REPORT_DEF=$(SRAM_LAYOUT)/lic_engine.final.def \
  CHECK_SDC=$(SRAM_SDC) CHECK_LAYOUT_VARS=$(SRAM_LAYOUT_VARS) VIEWS_DIR=$(SRAM_HANDOFF) \
  VIEWS_DEF=$(SRAM_LAYOUT)/lic_engine.final.def VIEWS_SDC=$(SRAM_SDC) CASES_DIR=$(RELEASE_1_6)/tests/cases \
  REPORT_SCRIPT=$(SRAM_STAGE_REPORT) MACRO_MODELS="$(SRAM_MACRO_MODELS)" DESIGN_JSON=$(RELEASE_1_6_DESIGN)

handoff-1.6: layout-1.6
	$(SRAM_MAKE) layout-scripts
	$(MAKE) --no-print-directory handoff HANDOFF=$(SRAM_HANDOFF) HANDOFF_RELEASE=1.6 HANDOFF_LAYOUT=$(SRAM_LAYOUT) \
	  HANDOFF_ODB=$(SRAM_LAYOUT_RESULTS)/6_final.odb HANDOFF_READY=$(SRAM_READY) HANDOFF_CHECKS_DIR=$(SRAM_CHECKS) \
	  HANDOFF_VARS=$(SRAM_LAYOUT_VARS) HANDOFF_FUNC_SDC=$(SRAM_SDC) HANDOFF_SHIFT_SDC=$(SRAM_SHIFT_SDC) \
	  HANDOFF_CHECKS='$(SRAM_CHECK_SETTINGS)' \
	  LIBERTY="$(LIBERTY) $(ASAP7_NLDM)/fakeram7_64x256.lib"

views-1.6: handoff-1.6
	mkdir -p views/1.6
	cp $(addprefix $(SRAM_HANDOFF)/,$(VIEW_FILES)) views/1.6/

own-checks-1.6:
	$(MAKE) --no-print-directory own-checks $(SRAM_CHECK_SETTINGS)
	$(MAKE) --no-print-directory lef-1.6

# Release 1.6 keeps release 1.4's outline and pins, so its abstract equals 1.4's below the header but for the M8
# straps of the supply pins over the north arm, which the grid ends at its last via to the macros' own straps
lef-1.6:
	@mkdir -p $(SRAM_CHECKS)
	@for view in views/1.4/lic_engine.lef $(SRAM_HANDOFF)/lic_engine.lef; do \
	  test -s $$view || { echo "lef-1.6: $$view is missing"; exit 1; }; \
	done
	@set -o pipefail; $(PYTHON) scripts/abstract_compare.py views/1.4/lic_engine.lef $(SRAM_HANDOFF)/lic_engine.lef \
	  --supply-layer M8 --name lef-1.6 | tee $(SRAM_CHECKS)/lef.log

# Pictures of release 1.6's layout, drawn with its own flow variables
place-picture-1.6 route-picture-1.6: LAYOUT_VARS = $(abspath $(SRAM_LAYOUT_VARS))

place-picture-1.6:
	$(call draw_layout,$(abspath $(SRAM_LAYOUT))/lic_engine_placed.def,runs/lic_engine_1.6_placed.png)

route-picture-1.6:
	$(call draw_layout,$(abspath $(SRAM_LAYOUT))/lic_engine.final.def,runs/lic_engine_1.6_routed.png)

# Frozen start: release 1.4's routed layout without its nets and its four quarter files, because the sign-off reads
# the start with release 1.6's libraries, which hold no quarter file. Its outline, rows, pins and other cells are
# release 1.4's, line for line.
SRAM_FROZEN_START = $(SRAM_BUILD)/frozen/lic_engine_1.4_frame.def

.PHONY: frozen-start-1.6
frozen-start-1.6: layout-1.4
	@mkdir -p $(dir $(SRAM_FROZEN_START))
	$(PYTHON) scripts/def_frame.py $(LP_LAYOUT)/lic_engine.final.def --drop-master fakeregfile_64x64 \
	  --out $(SRAM_FROZEN_START)

# Whole sign-off of release 1.6: its frozen start (release 1.4's layout), its layout, its hand-off views, the
# sign-off command and the own checks, with the assertions on the idle run and on the scan-enable run
signoff-1.6:
	status=0; \
	$(MAKE) --no-print-directory frozen-start-1.6 || status=1; \
	$(MAKE) --no-print-directory layout-1.6 || status=1; \
	$(MAKE) --no-print-directory bump-sources BUMP_DEF=$(SRAM_LAYOUT)/lic_engine.final.def BUMP_READY=$(SRAM_READY) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1_6) || status=1; \
	$(MAKE) --no-print-directory handoff-1.6 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_6) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_1_6) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.6 || status=1; \
	$(MAKE) --no-print-directory idle-assertions-1.6 || status=1; \
	$(MAKE) --no-print-directory scan-assertions-1.6 || status=1; \
	$(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=lic_engine_1g25_sram || status=1; \
	exit $$status

SIGNOFF_FLAGS_1_6 ?= $(SIGNOFF_FLAGS)

# Workload power of release 1.6 before routing: release 1.4's own power runs on release 1.6's layout
SRAM_POWER_SETTINGS = POWER_PLACED_DIR=$(BUILD)/power_placed_1.6 POWER_PLACED_CONFIG=$(SIGNOFF_CONFIG_1_6) \
  POWER_PLACED_DESIGN=$(RELEASE_1_6_DESIGN) POWER_PLACED_BENCH=$(RELEASE_1_6)/tb/lic_engine_tb.sv \
  POWER_PLACED_ROUTED=$(BUILD)/signoff/lic_engine_1g25_sram/report.json POWER_PLACED_LAYOUT=$(SRAM_LAYOUT) \
  POWER_TITLE_placed="Workload power of release 1.6 at placement" \
  POWER_TITLE_grt="Workload power of release 1.6 at global route" MACRO_MODELS="$(SRAM_MACRO_MODELS)"

.PHONY: power-placed-1.6 power-grt-1.6 power-estimates-1.6
power-placed-1.6 power-grt-1.6 power-estimates-1.6:
	$(MAKE) --no-print-directory $(@:%-1.6=%-1.4) $(SRAM_POWER_SETTINGS)

# Gate assertions in the idle run: the idle power harness on a copy of release 1.6's RTL, with the assertions live.
# IDLE_ASSERTIONS_FAULT_1_6 names a patch of sram/faults/ that damages the copy, on which the run must fail.
IDLE_1_6_DIR = $(BUILD)/signoff/idle_1.6
IDLE_1_6_COPY = $(IDLE_1_6_DIR)/release
IDLE_ASSERTIONS_FAULT_1_6 ?=

.PHONY: idle-assertions-1.6
idle-assertions-1.6: CPUS = $(IDLE_CPUS)
idle-assertions-1.6: release-1.6
	@for input in $(RELEASE_1_6_DESIGN) $(RELEASE_1_6)/tests/cases/workload/stim.hex scripts/power/idle_harness.sv \
	  $(IDLE_ASSERTIONS_GATE_MODEL) $(SRAM_MACRO_MODELS) $(IDLE_ASSERTIONS_FAULT_1_6); do \
	  test -s $$input || { echo "idle-assertions-1.6: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(IDLE_1_6_DIR)
	@mkdir -p $(IDLE_1_6_COPY)
	@cp -r $(RELEASE_1_6)/rtl $(IDLE_1_6_COPY)/
	@if [ -n "$(IDLE_ASSERTIONS_FAULT_1_6)" ]; then \
	  echo "idle-assertions-1.6: damaging the copy with $(IDLE_ASSERTIONS_FAULT_1_6)"; \
	  patch -p1 -d $(IDLE_1_6_COPY) --batch -i $(abspath $(IDLE_ASSERTIONS_FAULT_1_6)) || exit 1; \
	fi
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_1_6_DESIGN) \
	  | sed 's|^$(RELEASE_1_6)/|$(IDLE_1_6_COPY)/|' > $(IDLE_1_6_DIR)/idle.f
	@if grep -v '^$(IDLE_1_6_COPY)/' $(IDLE_1_6_DIR)/idle.f; then \
	  echo "idle-assertions-1.6: these design files lie outside $(RELEASE_1_6)"; exit 1; \
	fi
	@printf '%s\n' $(SRAM_MACRO_MODELS) $(IDLE_ASSERTIONS_GATE_MODEL) scripts/power/idle_harness.sv >> $(IDLE_1_6_DIR)/idle.f
	@count=$$(cat $$(grep '/rtl/' $(IDLE_1_6_DIR)/idle.f) | grep -c '_closed: assert property'); \
	test "$$count" -gt 0 || { echo "idle-assertions-1.6: the RTL holds no gate-closed assertion"; exit 1; }; \
	echo "idle-assertions-1.6: RTL idle run with $$count gate-closed assertion statements"
	@set -o pipefail; status=0; \
	$(PIN) $(call sim_assertions_1_6,$(IDLE_1_6_DIR)/idle.f,idle_harness) +cases=$(RELEASE_1_6)/tests/cases \
	  +case=workload +settle=$(IDLE_SETTLE) +window=$(IDLE_WINDOW) +vcd=/dev/null 2>&1 \
	  | tee $(IDLE_1_6_DIR)/idle_sim.log || status=$$?; \
	failures=$$(grep -c '^ERROR: .*_gate is open' $(IDLE_1_6_DIR)/idle_sim.log); \
	if [ "$$failures" -gt 0 ]; then \
	  echo "idle-assertions-1.6: FAIL, $$failures gate-closed assertion failures, first:"; \
	  grep -m 1 '^ERROR: .*_gate is open' $(IDLE_1_6_DIR)/idle_sim.log; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^idle: PASS' $(IDLE_1_6_DIR)/idle_sim.log; then \
	  echo "idle-assertions-1.6: FAIL, the idle run did not pass (exit $$status)"; exit 1; \
	fi
	@echo "idle-assertions-1.6: PASS, no gate opened where it must be closed"

# Gate-closed assertions through a scan shift: the scan harness on a copy of release 1.6's RTL with the assertions
# live. The run shifts with scan_en high, counts the edges of every clock gate, then resets and codes the workload's
# first image. SCAN_ASSERTIONS_FAULT names a patch of sram/faults/ that damages the copy, on which the run must fail.
include tools/sram/sim.mk

SCAN_ASSERTIONS_DIR = $(BUILD)/signoff/scan_1.6
SCAN_ASSERTIONS_COPY = $(SCAN_ASSERTIONS_DIR)/release
SCAN_ASSERTIONS_CASES = $(RELEASE_1_6)/tests/cases
SCAN_ASSERTIONS_GATE_MODEL = $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_ASSERTIONS_HARNESS = sram/scan/gate_edge_counter.sv sram/scan/scan_assertions_harness.sv
SCAN_ASSERTIONS_GATES = 48
SCAN_ASSERTIONS_FAULT ?=

.PHONY: scan-assertions-1.6
scan-assertions-1.6: CPUS = $(IDLE_CPUS)
scan-assertions-1.6: release-1.6
	@test -n '$(value sim_assertions_1_6)' || { echo "scan-assertions-1.6: tools/sram/sim.mk defines no sim_assertions_1_6"; exit 1; }
	@for input in $(RELEASE_1_6_DESIGN) $(SCAN_ASSERTIONS_CASES)/workload/stim.hex $(SCAN_ASSERTIONS_CASES)/workload/expect.hex \
	  $(SRAM_MACRO_MODELS) $(SCAN_ASSERTIONS_GATE_MODEL) $(SCAN_ASSERTIONS_HARNESS) $(SCAN_ASSERTIONS_FAULT); do \
	  test -s $$input || { echo "scan-assertions-1.6: $$input is missing"; exit 1; }; \
	done
	@rm -rf $(SCAN_ASSERTIONS_DIR)
	@mkdir -p $(SCAN_ASSERTIONS_COPY)
	@cp -r $(RELEASE_1_6)/rtl $(SCAN_ASSERTIONS_COPY)/
	@if [ -n "$(SCAN_ASSERTIONS_FAULT)" ]; then \
	  echo "scan-assertions-1.6: damaging the copy with $(SCAN_ASSERTIONS_FAULT)"; \
	  patch -p1 -d $(SCAN_ASSERTIONS_COPY) --batch -i $(abspath $(SCAN_ASSERTIONS_FAULT)) || exit 1; \
	fi
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(RELEASE_1_6_DESIGN) \
	  | sed 's|^$(RELEASE_1_6)/|$(SCAN_ASSERTIONS_COPY)/|' > $(SCAN_ASSERTIONS_DIR)/scan.f
	@if grep -v '^$(SCAN_ASSERTIONS_COPY)/' $(SCAN_ASSERTIONS_DIR)/scan.f; then \
	  echo "scan-assertions-1.6: these design files lie outside $(RELEASE_1_6)"; exit 1; \
	fi
	@printf '%s\n' $(SRAM_MACRO_MODELS) $(SCAN_ASSERTIONS_GATE_MODEL) $(SCAN_ASSERTIONS_HARNESS) >> $(SCAN_ASSERTIONS_DIR)/scan.f
	@count=$$(cat $$(grep '/rtl/' $(SCAN_ASSERTIONS_DIR)/scan.f) | grep -c '_gate_closed: assert property'); \
	test "$$count" -gt 0 || { echo "scan-assertions-1.6: the RTL holds no gate-closed assertion"; exit 1; }; \
	echo "scan-assertions-1.6: RTL scan run with $$count gate-closed assertion statements"
	@set -o pipefail; status=0; \
	$(PIN) $(call sim_assertions_1_6,$(SCAN_ASSERTIONS_DIR)/scan.f,scan_assertions_harness) +cases=$(SCAN_ASSERTIONS_CASES) \
	  +case=workload +gates=$(SCAN_ASSERTIONS_GATES) 2>&1 | tee $(SCAN_ASSERTIONS_DIR)/scan_sim.log || status=$$?; \
	failures=$$(grep -c '^ERROR: ' $(SCAN_ASSERTIONS_DIR)/scan_sim.log); \
	if [ "$$failures" -gt 0 ]; then \
	  echo "scan-assertions-1.6: FAIL, $$failures assertion failures, first:"; \
	  grep -m 1 -A 1 '^ERROR: ' $(SCAN_ASSERTIONS_DIR)/scan_sim.log; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q '^scan: PASS' $(SCAN_ASSERTIONS_DIR)/scan_sim.log; then \
	  echo "scan-assertions-1.6: FAIL, the scan run did not pass (exit $$status)"; exit 1; \
	fi
	@echo "scan-assertions-1.6: PASS, every clock gate open through the shift and no assertion fired"

# Global-route congestion in front of the CDF store's pin edges, release 1.4's quarter files against release 1.6's
# SRAMs. The map comes from the open tools' router on each layout's globally routed DEF.
.PHONY: congestion-1.6
congestion-1.6:
	@mkdir -p $(CONGESTION_DIR)
	@for release in lp sram; do \
	  test -s $(BUILD)/$$release/layout/results/asap7/lic_engine/base/5_1_grt.def || \
	    { echo "congestion-1.6: the global route of build/$$release is missing"; exit 1; }; \
	  bash -c "cd $(FLOW_HOME) && . $(abspath $(BUILD))/$$release/layout/objects/asap7/lic_engine/base/vars.sh && \
	    MAP_DEF=$(abspath $(BUILD))/$$release/layout/results/asap7/lic_engine/base/5_1_grt.def \
	    MAP_FILE=$(abspath $(CONGESTION_DIR))/$$release.csv QT_QPA_PLATFORM=offscreen \
	    $(CHECK_PIN) openroad -gui -no_init -exit $(abspath scripts/congestion_map.tcl)" \
	    > $(CONGESTION_DIR)/$$release.log 2>&1 || { echo "congestion-1.6: the map of build/$$release failed"; exit 1; }; \
	done
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/lp.csv --window 75.27 181.44 81.27 241.84 \
	  --name "release 1.4 west pins of quarter files 0 and 2"
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/lp.csv --window 98.054 181.44 104.054 241.84 \
	  --name "release 1.4 east pins of quarter files 1 and 3"
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/sram.csv --window 35.41 194.4 41.41 241.2 \
	  --name "release 1.6 pins of SRAM bank 0"
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/sram.csv --window 74.946 194.4 80.946 241.2 \
	  --name "release 1.6 pins of SRAM bank 1"
	$(PYTHON) scripts/congestion_window.py $(CONGESTION_DIR)/sram.csv --window 35.41 194.4 80.946 241.2 \
	  --name "release 1.6 channel between the SRAM banks"
