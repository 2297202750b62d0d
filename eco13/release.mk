# Release 1.3: the held pixel of an early image close, as a metal-only ECO of release 1.2's routed layout

RELEASE_1_3 = $(BUILD)/release_1.3
RELEASE_1_3_DESIGN = $(BUILD)/release_1.3.json
RELEASE_1_3_PATCH = eco13/release_1.3.patch
SIGNOFF_CONFIG_1_3 = signoff/lic_engine_1g25_eco1.toml
ECO13_BUILD = $(BUILD)/eco13
ECO13_SYNTH_DIR = $(ECO13_BUILD)/synth
ECO13_SYNTH_NETLIST = $(ECO13_SYNTH_DIR)/lic_engine.v

.PHONY: release-1.3 synth-1.3 function-1.3 model-test-1.3 design-1.3

# Sources of release 1.3: release 1.2's copy with the patch of release 1.3, and a design description that states
# core_clk at 800 ps, as the grade's does
release-1.3: release-1.2
	rm -rf $(RELEASE_1_3).new
	mkdir -p $(RELEASE_1_3).new $(RELEASE_1_3)
	cp -r $(RELEASE_1_2)/. $(RELEASE_1_3).new/
	patch -d $(RELEASE_1_3).new -p1 --batch --forward --no-backup-if-mismatch -r - < $(RELEASE_1_3_PATCH)
	rsync -rc --delete $(RELEASE_1_3).new/ $(RELEASE_1_3)/
	rm -rf $(RELEASE_1_3).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_3) --out $(RELEASE_1_3_DESIGN).copy
	$(PYTHON) grade/design.py $(RELEASE_1_3_DESIGN).copy --out $(RELEASE_1_3_DESIGN).new
	rm $(RELEASE_1_3_DESIGN).copy
	@if cmp -s $(RELEASE_1_3_DESIGN).new $(RELEASE_1_3_DESIGN); then rm $(RELEASE_1_3_DESIGN).new; \
	else mv $(RELEASE_1_3_DESIGN).new $(RELEASE_1_3_DESIGN); fi

# Synthesis of release 1.3 with the grade's script and constraints at 800 ps: the netlist that the equivalence check
# compares the ECO layout with
synth-1.3: release-1.3
	$(MAKE) --no-print-directory -f grade/layout.mk BUILD=$(ECO13_BUILD) DESIGN_JSON=$(RELEASE_1_3_DESIGN) synth

# Lock, design, bench, coverage and mutant checks of release 1.3 at 800 ps
function-1.3: release-1.3
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_3) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.3

design-1.3: release-1.3
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_3) --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/design_1.3

model-test-1.3: release-1.3
	cd $(RELEASE_1_3) && $(MAKE) --no-print-directory -f model/model.mk model-test

# Settings of the own checks and the hand-off on the ECO layout
ECO13_CHECKS = $(ECO13_BUILD)/checks
ECO13_HANDOFF = $(ECO13_BUILD)/handoff
ECO13_CHECK_SETTINGS = CHECK_LAYOUT=routed CHECKS_DIR=$(ECO13_CHECKS) CHECK_RTL_DIR=$(RELEASE_1_3)/rtl \
  CHECK_DEF=$(ECO13_HOME)/lic_engine.final.def CHECK_SCAN_CHAINS=$(ECO13_HOME)/scan_chains.final.txt \
  CHECK_SYNTH_NETLIST=$(ECO13_SYNTH_NETLIST) REPORT_DEF=$(ECO13_HOME)/lic_engine.final.def \
  CHECK_SDC=$(GRADE_SDC) CHECK_LAYOUT_VARS=$(ECO13_VARS) VIEWS_DIR=$(ECO13_HANDOFF) \
  VIEWS_DEF=$(ECO13_HOME)/lic_engine.final.def VIEWS_SDC=$(GRADE_SDC) CASES_DIR=$(RELEASE_1_3)/tests/cases

.PHONY: handoff-1.3 views-1.3 own-checks-1.3 lef-1.3 route-picture-1.3 signoff-1.3

handoff-1.3: $(ECO13_READY)
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO13_HANDOFF) HANDOFF_RELEASE=1.3 HANDOFF_LAYOUT=$(ECO13_HOME) \
	  HANDOFF_ODB=$(ECO13_OUTPUTS).odb HANDOFF_READY=$(ECO13_READY) HANDOFF_CHECKS_DIR=$(ECO13_CHECKS) \
	  HANDOFF_VARS=$(ECO13_VARS) HANDOFF_FUNC_SDC=$(GRADE_SDC) HANDOFF_CHECKS="$(ECO13_CHECK_SETTINGS)"

views-1.3: handoff-1.3
	mkdir -p views/1.3
	cp $(addprefix $(ECO13_HANDOFF)/,$(VIEW_FILES)) views/1.3/

own-checks-1.3:
	$(MAKE) --no-print-directory own-checks $(ECO13_CHECK_SETTINGS)
	$(MAKE) --no-print-directory lef-1.3

# The ECO keeps release 1.2's outline and pins, so its abstract equals 1.2's below the header
lef-1.3:
	@mkdir -p $(ECO13_CHECKS)
	@for view in views/1.2/lic_engine.lef $(ECO13_HANDOFF)/lic_engine.lef; do \
	  test -s $$view || { echo "lef-1.3: $$view is missing"; exit 1; }; \
	done
	@grep -v '^#' views/1.2/lic_engine.lef > $(ECO13_CHECKS)/lef_1.2.txt
	@grep -v '^#' $(ECO13_HANDOFF)/lic_engine.lef > $(ECO13_CHECKS)/lef_1.3.txt
	@if diff $(ECO13_CHECKS)/lef_1.2.txt $(ECO13_CHECKS)/lef_1.3.txt > $(ECO13_CHECKS)/lef.diff; then \
	  echo "lef-1.3: the 1.3 abstract equals the 1.2 abstract below the header"; \
	else \
	  echo "lef-1.3: the abstracts differ in $$(grep -c '^[<>]' $(ECO13_CHECKS)/lef.diff) lines, see $(ECO13_CHECKS)/lef.diff"; \
	  exit 1; \
	fi

# Pictures of the ECO layout: the whole block, and the new wiring of the patched nets among the cells around them
route-picture-1.3:
	$(call draw_layout,$(ECO13_HOME)/lic_engine.final.def,runs/lic_engine_1.3_routed.png)
	bash -c 'set -e; . $(ECO13_VARS); $(PYTHON) scripts/draw_patch.py $(ECO13_HOME)/lic_engine.final.def \
	  --nets $(ECO13_RESULTS)/eco13_1_rerouted.txt $$(for lef in $$SC_LEF $$ADDITIONAL_LEFS; do echo --lef $$lef; done) \
	  --out $(ECO13_HOME)/eco13_patch.svg'
	convert $(ECO13_HOME)/eco13_patch.svg -resize 640x -colors 64 runs/lic_engine_1.3_patch.png

# Whole sign-off of release 1.3: its start (release 1.2's layout), the ECO, its hand-off views, the sign-off command
# and the own checks
signoff-1.3:
	status=0; \
	$(MAKE) --no-print-directory layout-1.2 || status=1; \
	$(MAKE) --no-print-directory synth-1.3 && $(MAKE) --no-print-directory eco13-timing || status=1; \
	$(MAKE) --no-print-directory bump-sources BUMP_DEF=$(ECO13_HOME)/lic_engine.final.def BUMP_READY=$(ECO13_READY) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1_3) || status=1; \
	$(MAKE) --no-print-directory handoff-1.3 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_3) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_1_3) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.3 || status=1; \
	$(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=lic_engine_1g25_eco1 || status=1; \
	exit $$status

SIGNOFF_FLAGS_1_3 ?= $(SIGNOFF_FLAGS)
