# Release 1.2, the 1.25 GHz grade

GRADE_BUILD = $(BUILD)/grade
RELEASE_1_2 = $(BUILD)/release_1.2
RELEASE_1_2_DESIGN = $(BUILD)/release_1.2.json
RELEASE_1_2_PATCH = grade/release_1.2.patch
SIGNOFF_CONFIG_1_2 = signoff/lic_engine_1g25.toml
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_LAYOUT = $(GRADE_BUILD)/layout
GRADE_LAYOUT_RESULTS = $(GRADE_LAYOUT)/results/asap7/lic_engine/base
GRADE_STAMPS = $(GRADE_LAYOUT)/stamps
GRADE_CHECKS = $(GRADE_BUILD)/checks
GRADE_HANDOFF = $(GRADE_BUILD)/handoff
GRADE_SDC = grade/constraints/lic_engine.func.sdc

# The grade's synthesis and layout: release 1.0's stages in a make of their own, on the grade's folder
GRADE_MAKE = $(MAKE) --no-print-directory -f grade/layout.mk BUILD=$(GRADE_BUILD) DESIGN_JSON=$(RELEASE_1_2_DESIGN)

.PHONY: release-1.2 synth-1.2 floorplan-1.2 place-1.2 cts-1.2 grt-1.2 route-1.2 layout-1.2 check-grade-sdc

# Sources of the grade: release 1.1's copy, with the grade's patch after 1.1's should one exist, and a design
# description that states core_clk at 800 ps
release-1.2: release-1.1
	rm -rf $(RELEASE_1_2).new
	mkdir -p $(RELEASE_1_2).new $(RELEASE_1_2)
	cp -r $(RELEASE_1_1)/. $(RELEASE_1_2).new/
	if [ -e $(RELEASE_1_2_PATCH) ]; then \
	  patch -d $(RELEASE_1_2).new -p1 --batch --forward --no-backup-if-mismatch -r - < $(RELEASE_1_2_PATCH); \
	fi
	rsync -rc --delete $(RELEASE_1_2).new/ $(RELEASE_1_2)/
	rm -rf $(RELEASE_1_2).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_2) --out $(RELEASE_1_2_DESIGN).copy
	$(PYTHON) grade/design.py $(RELEASE_1_2_DESIGN).copy --out $(RELEASE_1_2_DESIGN).new
	rm $(RELEASE_1_2_DESIGN).copy
	@if cmp -s $(RELEASE_1_2_DESIGN).new $(RELEASE_1_2_DESIGN); then rm $(RELEASE_1_2_DESIGN).new; \
	else mv $(RELEASE_1_2_DESIGN).new $(RELEASE_1_2_DESIGN); fi

# The grade's constraints are release 1.0's with core_clk at 800 ps, and differ in nothing else
check-grade-sdc:
	@grep -v '^#' constraints/lic_engine.func.sdc | sed 's/^set core_period 888\.8$$/set core_period 800.0/' \
	  > $(BUILD)/grade_sdc.expected
	@grep -v '^#' $(GRADE_SDC) > $(BUILD)/grade_sdc.actual
	@if diff $(BUILD)/grade_sdc.expected $(BUILD)/grade_sdc.actual; then \
	  echo "check-grade-sdc: the grade's constraints are release 1.0's with core_clk at 800 ps"; \
	else \
	  echo "check-grade-sdc: the grade's constraints differ from release 1.0's in more than the period"; exit 1; \
	fi

synth-1.2: release-1.2
	$(GRADE_MAKE) synth

floorplan-1.2 cts-1.2 grt-1.2: synth-1.2
	$(GRADE_MAKE) $(patsubst %-1.2,%,$@)

place-1.2: synth-1.2
	$(GRADE_MAKE) place place-ir

route-1.2 layout-1.2: synth-1.2
	$(GRADE_MAKE) route
-include grade/probe.mk

# Lock, design, bench, coverage and mutant checks at 800 ps
function-1.2: release-1.2
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.2

# Lock and design checks, for continuous integration
design-1.2: release-1.2
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/design_1.2

# Constraints and taps of the grade's placed layout
GRADE_PLACED = $(GRADE_LAYOUT)/lic_engine_placed

early-1.2: place-1.2
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) --early $(GRADE_PLACED).def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_1.2

# Settings of the own checks and the hand-off on the grade's layout
GRADE_LAYOUT_VARS = $(GRADE_LAYOUT)/objects/asap7/lic_engine/base/vars.sh
GRADE_READY = $(GRADE_STAMPS)/final.done
GRADE_CHECK_SETTINGS = CHECK_LAYOUT=routed CHECKS_DIR=$(GRADE_CHECKS) CHECK_RTL_DIR=$(RELEASE_1_2)/rtl \
  CHECK_DEF=$(GRADE_LAYOUT)/lic_engine.final.def CHECK_SCAN_CHAINS=$(GRADE_LAYOUT)/scan_chains.final.txt \
  CHECK_SYNTH_NETLIST=$(GRADE_SYNTH_DIR)/lic_engine.v REPORT_DEF=$(GRADE_LAYOUT)/lic_engine.final.def \
  CHECK_SDC=$(GRADE_SDC) CHECK_LAYOUT_VARS=$(GRADE_LAYOUT_VARS) VIEWS_DIR=$(GRADE_HANDOFF) \
  VIEWS_DEF=$(GRADE_LAYOUT)/lic_engine.final.def VIEWS_SDC=$(GRADE_SDC) CASES_DIR=$(RELEASE_1_2)/tests/cases

.PHONY: function-1.2 design-1.2 early-1.2 handoff-1.2 views-1.2 own-checks-1.2 lef-1.2 route-picture-1.2 \
  place-picture-1.2 signoff-1.2

handoff-1.2: layout-1.2
	$(MAKE) --no-print-directory handoff HANDOFF=$(GRADE_HANDOFF) HANDOFF_RELEASE=1.2 HANDOFF_LAYOUT=$(GRADE_LAYOUT) \
	  HANDOFF_ODB=$(GRADE_LAYOUT_RESULTS)/6_final.odb HANDOFF_READY=$(GRADE_READY) HANDOFF_CHECKS_DIR=$(GRADE_CHECKS) \
	  HANDOFF_VARS=$(GRADE_LAYOUT_VARS) HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_CHECKS="$(GRADE_CHECK_SETTINGS)"

views-1.2: handoff-1.2
	mkdir -p views/1.2
	cp $(addprefix $(GRADE_HANDOFF)/,$(VIEW_FILES)) views/1.2/

own-checks-1.2:
	$(MAKE) --no-print-directory own-checks $(GRADE_CHECK_SETTINGS)
	$(MAKE) --no-print-directory lef-1.2

# The grade keeps release 1.1's outline and pins, so its abstract equals 1.1's below the header
lef-1.2:
	@mkdir -p $(GRADE_CHECKS)
	@for view in views/1.1/lic_engine.lef $(GRADE_HANDOFF)/lic_engine.lef; do \
	  test -s $$view || { echo "lef-1.2: $$view is missing"; exit 1; }; \
	done
	@grep -v '^#' views/1.1/lic_engine.lef > $(GRADE_CHECKS)/lef_1.1.txt
	@grep -v '^#' $(GRADE_HANDOFF)/lic_engine.lef > $(GRADE_CHECKS)/lef_1.2.txt
	@if diff $(GRADE_CHECKS)/lef_1.1.txt $(GRADE_CHECKS)/lef_1.2.txt > $(GRADE_CHECKS)/lef.diff; then \
	  echo "lef-1.2: the 1.2 abstract equals the 1.1 abstract below the header"; \
	else \
	  echo "lef-1.2: the abstracts differ in $$(grep -c '^[<>]' $(GRADE_CHECKS)/lef.diff) lines, see $(GRADE_CHECKS)/lef.diff"; \
	  exit 1; \
	fi

# Pictures of the grade's layout
place-picture-1.2:
	$(call draw_layout,$(abspath $(GRADE_LAYOUT))/lic_engine_placed.def,runs/lic_engine_1.2_placed.png)

route-picture-1.2:
	$(call draw_layout,$(abspath $(GRADE_LAYOUT))/lic_engine.final.def,runs/lic_engine_1.2_routed.png)

# Whole sign-off of the grade: its frozen start (release 1.1's ECO layout), its layout, its hand-off views, the
# sign-off command and the own checks
signoff-1.2:
	status=0; \
	$(MAKE) --no-print-directory synth-1.1 && $(MAKE) --no-print-directory eco1-layout || status=1; \
	$(MAKE) --no-print-directory layout-1.2 || status=1; \
	$(MAKE) --no-print-directory bump-sources BUMP_DEF=$(GRADE_LAYOUT)/lic_engine.final.def BUMP_READY=$(GRADE_READY) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1_2) || status=1; \
	$(MAKE) --no-print-directory handoff-1.2 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_2) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_1_2) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.2 || status=1; \
	$(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=lic_engine_1g25 || status=1; \
	exit $$status

SIGNOFF_FLAGS_1_2 ?= $(SIGNOFF_FLAGS)
