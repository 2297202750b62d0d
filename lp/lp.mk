# Release 1.4, the 1.25 GHz part with clock gating

RELEASE_1_4 = $(BUILD)/release_1.4
RELEASE_1_4_DESIGN = $(BUILD)/release_1.4.json
RELEASE_1_4_PATCH = lp/release_1.4.patch
SIGNOFF_CONFIG_1_4 = signoff/lic_engine_1g25_lp.toml
LP_BUILD = $(BUILD)/lp
LP_SYNTH_DIR = $(LP_BUILD)/synth
LP_LAYOUT = $(LP_BUILD)/layout
LP_LAYOUT_RESULTS = $(LP_LAYOUT)/results/asap7/lic_engine/base
LP_STAMPS = $(LP_LAYOUT)/stamps
LP_CHECKS = $(LP_BUILD)/checks
LP_HANDOFF = $(LP_BUILD)/handoff
LP_READY = $(LP_STAMPS)/final.done
LP_LAYOUT_VARS = $(LP_LAYOUT)/objects/asap7/lic_engine/base/vars.sh
LP_SDC = grade/constraints/lic_engine.func.sdc

# Release 1.4's synthesis and layout: release 1.0's stages in a make of their own, on release 1.4's folder
LP_MAKE = $(MAKE) --no-print-directory -f lp/layout.mk BUILD=$(LP_BUILD) DESIGN_JSON=$(RELEASE_1_4_DESIGN)

.PHONY: release-1.4 synth-1.4 floorplan-1.4 place-1.4 cts-1.4 grt-1.4 layout-1.4 function-1.4 design-1.4 \
  model-test-1.4 early-1.4 handoff-1.4 views-1.4 own-checks-1.4 lef-1.4 place-picture-1.4 \
  route-picture-1.4 signoff-1.4

# Sources of release 1.4: release 1.3's copy with the patch of release 1.4, and a design description that states
# core_clk at 800 ps and release 1.4's layout settings
release-1.4: release-1.3
	rm -rf $(RELEASE_1_4).new
	mkdir -p $(RELEASE_1_4).new $(RELEASE_1_4)
	cp -r $(RELEASE_1_3)/. $(RELEASE_1_4).new/
	patch -d $(RELEASE_1_4).new -p1 --batch --forward --no-backup-if-mismatch -r - < $(RELEASE_1_4_PATCH)
	rsync -rc --delete $(RELEASE_1_4).new/ $(RELEASE_1_4)/
	rm -rf $(RELEASE_1_4).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_4) --out $(RELEASE_1_4_DESIGN).copy
	$(PYTHON) lp/design.py $(RELEASE_1_4_DESIGN).copy --out $(RELEASE_1_4_DESIGN).new
	rm $(RELEASE_1_4_DESIGN).copy
	@if cmp -s $(RELEASE_1_4_DESIGN).new $(RELEASE_1_4_DESIGN); then rm $(RELEASE_1_4_DESIGN).new; \
	else mv $(RELEASE_1_4_DESIGN).new $(RELEASE_1_4_DESIGN); fi

synth-1.4: release-1.4
	$(LP_MAKE) lp-synth

floorplan-1.4 cts-1.4 grt-1.4: synth-1.4
	$(LP_MAKE) $(patsubst %-1.4,%,$@)

place-1.4: synth-1.4
	$(LP_MAKE) place place-ir

layout-1.4: synth-1.4
	$(LP_MAKE) route

# Lock, design, bench, coverage and mutant checks at 800 ps
function-1.4: release-1.4
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_4) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.4

design-1.4: release-1.4
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_4) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/design_1.4

model-test-1.4: release-1.4
	cd $(RELEASE_1_4) && $(MAKE) --no-print-directory -f model/model.mk model-test

# Constraints and taps of the placed layout
LP_PLACED = $(LP_LAYOUT)/lic_engine_placed

early-1.4: place-1.4
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_4) --early $(LP_PLACED).def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_1.4

# Settings of the own checks and the hand-off on release 1.4's layout
LP_CHECK_SETTINGS = CHECK_LAYOUT=routed CHECKS_DIR=$(LP_CHECKS) CHECK_RTL_DIR=$(RELEASE_1_4)/rtl \
  CHECK_DEF=$(LP_LAYOUT)/lic_engine.final.def CHECK_SCAN_CHAINS=$(LP_LAYOUT)/scan_chains.final.txt \
  CHECK_SYNTH_NETLIST=$(LP_SYNTH_DIR)/lic_engine.v REPORT_DEF=$(LP_LAYOUT)/lic_engine.final.def \
  CHECK_SDC=$(LP_SDC) CHECK_LAYOUT_VARS=$(LP_LAYOUT_VARS) VIEWS_DIR=$(LP_HANDOFF) \
  VIEWS_DEF=$(LP_LAYOUT)/lic_engine.final.def VIEWS_SDC=$(LP_SDC) CASES_DIR=$(RELEASE_1_4)/tests/cases

handoff-1.4: layout-1.4
	$(MAKE) --no-print-directory handoff HANDOFF=$(LP_HANDOFF) HANDOFF_RELEASE=1.4 HANDOFF_LAYOUT=$(LP_LAYOUT) \
	  HANDOFF_ODB=$(LP_LAYOUT_RESULTS)/6_final.odb HANDOFF_READY=$(LP_READY) HANDOFF_CHECKS_DIR=$(LP_CHECKS) \
	  HANDOFF_VARS=$(LP_LAYOUT_VARS) HANDOFF_FUNC_SDC=$(LP_SDC) HANDOFF_CHECKS="$(LP_CHECK_SETTINGS)"

views-1.4: handoff-1.4
	mkdir -p views/1.4
	cp $(addprefix $(LP_HANDOFF)/,$(VIEW_FILES)) views/1.4/

own-checks-1.4:
	$(MAKE) --no-print-directory own-checks $(LP_CHECK_SETTINGS)
	$(MAKE) --no-print-directory lef-1.4

# Release 1.4 keeps release 1.3's outline and pins, so its abstract equals 1.3's below the header
lef-1.4:
	@mkdir -p $(LP_CHECKS)
	@for view in views/1.3/lic_engine.lef $(LP_HANDOFF)/lic_engine.lef; do \
	  test -s $$view || { echo "lef-1.4: $$view is missing"; exit 1; }; \
	done
	@grep -v '^#' views/1.3/lic_engine.lef > $(LP_CHECKS)/lef_1.3.txt
	@grep -v '^#' $(LP_HANDOFF)/lic_engine.lef > $(LP_CHECKS)/lef_1.4.txt
	@if diff $(LP_CHECKS)/lef_1.3.txt $(LP_CHECKS)/lef_1.4.txt > $(LP_CHECKS)/lef.diff; then \
	  echo "lef-1.4: the 1.4 abstract equals the 1.3 abstract below the header"; \
	else \
	  echo "lef-1.4: the abstracts differ in $$(grep -c '^[<>]' $(LP_CHECKS)/lef.diff) lines, see $(LP_CHECKS)/lef.diff"; \
	  exit 1; \
	fi

# Pictures of release 1.4's layout, drawn with its own flow variables
place-picture-1.4 route-picture-1.4: LAYOUT_VARS = $(abspath $(LP_LAYOUT_VARS))

place-picture-1.4:
	$(call draw_layout,$(abspath $(LP_LAYOUT))/lic_engine_placed.def,runs/lic_engine_1.4_placed.png)

route-picture-1.4:
	$(call draw_layout,$(abspath $(LP_LAYOUT))/lic_engine.final.def,runs/lic_engine_1.4_routed.png)

# Whole sign-off of release 1.4: its frozen start (release 1.3's layout), its layout, its hand-off views, the
# sign-off command and the own checks
signoff-1.4:
	status=0; \
	$(MAKE) --no-print-directory layout-1.2 || status=1; \
	$(MAKE) --no-print-directory synth-1.3 && $(MAKE) --no-print-directory eco13-timing || status=1; \
	$(MAKE) --no-print-directory layout-1.4 || status=1; \
	$(MAKE) --no-print-directory bump-sources BUMP_DEF=$(LP_LAYOUT)/lic_engine.final.def BUMP_READY=$(LP_READY) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1_4) || status=1; \
	$(MAKE) --no-print-directory handoff-1.4 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_4) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_1_4) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.4 || status=1; \
	$(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=lic_engine_1g25_lp || status=1; \
	exit $$status

SIGNOFF_FLAGS_1_4 ?= $(SIGNOFF_FLAGS)

# Clock latency of each macro against its neighbouring registers on the routed layout, one corner a session
LP_SPEF = $(LP_LAYOUT_RESULTS)/6_final.spef
macro_clocks_session = bash -c 'set -eo pipefail; . $(LP_LAYOUT_VARS); REPORT_ODB=$(LP_LAYOUT_RESULTS)/6_final.odb \
  REPORT_LIB_FILES="$$$(1)_LIB_FILES" REPORT_SDC=$(LP_LAYOUT_RESULTS)/6_final.sdc REPORT_SPEF=$(LP_SPEF) \
  REPORT_CORNER=$(2) REPORT_FILE=$(LP_CHECKS)/macro_clocks_$(2).txt $(PIN) $(PNR) -exit scripts/report_macro_clocks.tcl' \
  2>&1 | tail -n 3

.PHONY: macro-clocks-1.4
macro-clocks-1.4:
	@test -e $(LP_READY) || { echo "macro-clocks-1.4: the layout is not finished, run make layout-1.4 first"; exit 1; }
	@mkdir -p $(LP_CHECKS)
	$(call macro_clocks_session,SLOW,slow)
	$(call macro_clocks_session,FAST,fast)
	cat $(LP_CHECKS)/macro_clocks_slow.txt $(LP_CHECKS)/macro_clocks_fast.txt

# Release 1.4's layout timed under release 1.1's constraints, for a chip built for the 1.125 GHz part
RELEASE_1_4_DESIGN_1G125 = $(BUILD)/release_1.4_1g125.json

.PHONY: timing-1.4-at-1.1
timing-1.4-at-1.1:
	@test -e $(LP_READY) || { echo "timing-1.4-at-1.1: the layout is not finished, run make layout-1.4 first"; exit 1; }
	$(PYTHON) lp/design.py $(RELEASE_1_4_DESIGN) --period-ns 0.8888 --sdc constraints/lic_engine.func.sdc \
	  --out $(RELEASE_1_4_DESIGN_1G125)
	$(SIGNOFF) run signoff/lic_engine_1g25_lp_1g125.toml --only slack,clocks -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/timing_1.4_at_1.1

# Release 1.4's synthesis warnings against its own list, which names the clock gates
.PHONY: check-synth-warnings-1.4
check-synth-warnings-1.4: synth-1.4
	$(MAKE) --no-print-directory check-synth-warnings SYNTH_LOG=$(LP_SYNTH_DIR)/synth.log \
	  SYNTH_WARNINGS=tools/lp/synth_warnings.toml WARNINGS_SOURCES=$(RELEASE_1_4)

# Power runs of the project's own: idle power of releases 1.3 and 1.4, and the workload's power of release 1.4
# before routing, which the sign-off's power check can't judge
include scripts/power/idle.mk
include scripts/power/placed.mk
