# lic_engine build

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include tools/eco/warnings.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/lic_engine.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
PLACED = $(BUILD)/layout/lic_engine_placed

.PHONY: all function early placed-netlist equivalence-placed ci handoff views signoff bump-sources signoff-paths \
  check-reproduced

all: place

# Lock, design, bench, coverage and mutant checks of the sign-off command
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Netlist of the placed design, with the scan chains stitched
placed-netlist: $(PLACED).v

$(PLACED).v: $(LAYOUT_STAMPS)/place.done flow/write_netlist.tcl
	ODB_FILE=$(PLACED).odb NETLIST_FILE=$@ $(PNR) -exit flow/write_netlist.tcl > $(BUILD)/layout/write_netlist.log 2>&1

# Equivalence of the placed netlist with the RTL
equivalence-placed: $(PLACED).v
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(PLACED).v EQUIV_SCAN=1

# Constraints and taps of the placed design, in every mode and corner
early: $(LAYOUT_STAMPS)/place.done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED).def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# The test command of continuous integration: the function checks and model of releases 1.0 and 1.1, the synthesis
# warnings of both against their list, release 1.0's flow through placement with its checks, the grade's lock,
# design, constraints, synthesis and placement with its early sign-off, release 1.3's function checks and model, and
# release 1.4's function checks and model with its synthesis warnings against its own list, and the function checks
# and model of releases 1.5 and 1.6
ci: tools-check
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory model-test-1.1
	$(MAKE) --no-print-directory function-1.1
	$(MAKE) --no-print-directory synth-1.1
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-synth-warnings SYNTH_LOG="$(SYNTH_DIR)/synth.log $(ECO_SYNTH_DIR)/synth.log" \
	  WARNINGS_SOURCES=$(RELEASE_1_1)
	$(MAKE) --no-print-directory equivalence-placed
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-grade-sdc
	$(MAKE) --no-print-directory design-1.2
	$(MAKE) --no-print-directory place-1.2
	$(MAKE) --no-print-directory early-1.2
	$(MAKE) --no-print-directory model-test-1.3
	$(MAKE) --no-print-directory function-1.3
	$(MAKE) --no-print-directory model-test-1.4
	$(MAKE) --no-print-directory function-1.4
	$(MAKE) --no-print-directory synth-1.4
	$(MAKE) --no-print-directory check-synth-warnings-1.4
	$(MAKE) --no-print-directory model-test-1.5
	$(MAKE) --no-print-directory function-1.5
	$(MAKE) --no-print-directory model-test-1.6
	$(MAKE) --no-print-directory function-1.6

# Hand-off views of the routed design: GDS, abstract, netlist, parasitics, the constraints of each mode, one timing
# view for each corner, the scan chains, and the latency and stage-balance report. The timing views are written from
# constraints without the input driving cells, which the timing model would count into every arc.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RELEASE ?= 1.0
HANDOFF_LAYOUT ?= $(BUILD)/layout
HANDOFF_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_READY ?= $(LAYOUT_STAMPS)/final.done
HANDOFF_CHECKS_DIR ?= $(CHECKS_DIR)
HANDOFF_CHECKS ?=
HANDOFF_VARS ?= $(LAYOUT_VARS)
HANDOFF_FUNC_SDC ?= constraints/lic_engine.func.sdc
HANDOFF_SHIFT_SDC ?= constraints/lic_engine.shift.sdc
handoff_session = bash -c 'set -eo pipefail; . $(HANDOFF_VARS); $(1) $(PIN) $(PNR) -exit $(2) 2>&1 | tee $(HANDOFF)/$(3).log'
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_view.tcl flow/handoff_lef.py flow/handoff_header.py \
  scripts/scan_definition.py scripts/view_files.py

# Views that integration reads first, committed in views/ for release 1.0 and in views/1.1/ for release 1.1
VIEW_FILES = lic_engine.lef lic_engine_slow.lib lic_engine_fast.lib lic_engine.func.sdc lic_engine.shift.sdc \
  lic_engine.scan.toml lic_engine.stages.txt

handoff: $(HANDOFF_READY) $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_LAYOUT)/lic_engine.final.gds $(HANDOFF)/lic_engine.gds
	grep -v set_driving_cell $(HANDOFF_FUNC_SDC) > $(HANDOFF)/view.sdc
	$(call handoff_session,ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF),flow/handoff.tcl,abstract)
	bash -c 'set -e; . $(HANDOFF_VARS); $(PYTHON) flow/handoff_lef.py $(HANDOFF)/lic_engine.lef \
	  $(HANDOFF_LAYOUT)/lic_engine.final.def $$MAX_ROUTING_LAYER'
	$(call handoff_session,ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) \
	  MODE_SDC=$(HANDOFF_FUNC_SDC) HANDOFF_SDC=$(HANDOFF)/lic_engine.func.sdc,flow/handoff_sdc.tcl,sdc_func)
	$(call handoff_session,ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) \
	  MODE_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_SDC=$(HANDOFF)/lic_engine.shift.sdc,flow/handoff_sdc.tcl,sdc_shift)
	$(call handoff_session,ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) VIEW_CORNER=slow \
	  VIEW_LIB_FILES="$$SLOW_LIB_FILES" VIEW_SDC=$(HANDOFF)/view.sdc,flow/handoff_view.tcl,view_slow)
	$(call handoff_session,ODB_FILE=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) VIEW_CORNER=fast \
	  VIEW_LIB_FILES="$$FAST_LIB_FILES" VIEW_SDC=$(HANDOFF)/view.sdc,flow/handoff_view.tcl,view_fast)
	rm $(HANDOFF)/view.sdc
	$(PIN) $(PYTHON) scripts/scan_definition.py --chains $(HANDOFF_LAYOUT)/scan_chains.final.txt \
	  --netlist $(HANDOFF)/lic_engine.v --shift-sdc $(HANDOFF_SHIFT_SDC) \
	  --func-sdc $(HANDOFF_FUNC_SDC) --spares 'spare_*' --out $(HANDOFF)/lic_engine.scan.toml $(LIBERTY)
	$(MAKE) --no-print-directory stage-report CHECK_LAYOUT=routed CHECKS_DIR=$(HANDOFF_CHECKS_DIR) $(HANDOFF_CHECKS)
	cp $(HANDOFF_CHECKS_DIR)/stage_report.txt $(HANDOFF)/lic_engine.stages.txt
	$(PYTHON) flow/handoff_header.py --release $(HANDOFF_RELEASE) --written $(HANDOFF)/lic_engine.lef \
	  $(HANDOFF)/lic_engine_slow.lib $(HANDOFF)/lic_engine_fast.lib
	$(PYTHON) flow/handoff_header.py --release $(HANDOFF_RELEASE) $(HANDOFF)/lic_engine.func.sdc \
	  $(HANDOFF)/lic_engine.shift.sdc $(HANDOFF)/lic_engine.scan.toml $(HANDOFF)/lic_engine.stages.txt
	cd $(HANDOFF) && for view in lic_engine.gds lic_engine.v lic_engine.spef; do \
	  echo "# $$view: $$(stat -c %s $$view) bytes"; sha256sum $$view; \
	done > SHA256SUMS
	ls -l $(HANDOFF)

# Feed points of the chip's bumps on the routed grid, which the sign-off configuration must hold
BUMP_DEF ?= $(BUILD)/layout/lic_engine.final.def
BUMP_READY ?= $(LAYOUT_STAMPS)/final.done
BUMP_SOURCES = $(dir $(BUMP_DEF))bump_sources.toml

bump-sources: $(BUMP_READY) scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(BUMP_DEF) > $(BUMP_SOURCES)
	@grep '^sources\.' $(BUMP_SOURCES) > $(BUMP_SOURCES).new
	@grep '^sources\.' $(SIGNOFF_CONFIG) > $(BUMP_SOURCES).old || true
	@if cmp -s $(BUMP_SOURCES).new $(BUMP_SOURCES).old; then \
	  echo "bump sources: $(SIGNOFF_CONFIG) holds the feed points of the routed grid"; \
	else \
	  echo "bump sources: $(SIGNOFF_CONFIG) differs from $(BUMP_SOURCES); copy its sources lines into [power]"; \
	  exit 1; \
	fi

# Worst setup, hold and shift paths of the last whole sign-off, for its run record
SIGNOFF_NAME ?= lic_engine

signoff-paths:
	$(PYTHON) scripts/signoff_paths.py $(BUILD)/signoff/$(SIGNOFF_NAME) | tee $(BUILD)/signoff/$(SIGNOFF_NAME).paths.rst

# Copy the views that integration reads first into views/
views: handoff
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/

# Release 1.1: the 1.0 sources changed by the patch in eco/, in a copy in the build folder, and the ECO that
# applies the change to the routed 1.0 layout. Files of the copy keep their dates while their content stays.
RELEASE_1_1 = $(BUILD)/release_1.1
RELEASE_1_1_DESIGN = $(BUILD)/release_1.1.json
RELEASE_1_1_SOURCES = rtl tb model tests design.json
SIGNOFF_CONFIG_1_1 = signoff/lic_engine_eco1.toml
ECO_BUILD = $(BUILD)/eco1
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/lic_engine.v
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_HANDOFF = $(ECO_BUILD)/handoff

-include eco/eco.mk
-include grade/grade.mk
-include eco13/release.mk
-include eco13/eco.mk
-include lp/lp.mk
-include compact/compact.mk
-include sram/sram.mk

.PHONY: release-1.1 synth-1.1 function-1.1 model-test-1.1 handoff-1.1 views-1.1 own-checks-1.1 lef-1.1 signoff-1.0 \
  route-picture-1.1 \
  signoff-1.1

release-1.1:
	rm -rf $(RELEASE_1_1).new
	mkdir -p $(RELEASE_1_1).new $(RELEASE_1_1)
	cp -r $(RELEASE_1_1_SOURCES) $(RELEASE_1_1).new/
	patch -d $(RELEASE_1_1).new -p1 --batch --forward --no-backup-if-mismatch -r - < eco/release_1.1.patch
	rsync -rc --delete $(RELEASE_1_1).new/ $(RELEASE_1_1)/
	rm -rf $(RELEASE_1_1).new
	$(PYTHON) eco/relocate_design.py $(RELEASE_1_1) --out $(RELEASE_1_1_DESIGN).new
	@if cmp -s $(RELEASE_1_1_DESIGN).new $(RELEASE_1_1_DESIGN); then rm $(RELEASE_1_1_DESIGN).new; \
	else mv $(RELEASE_1_1_DESIGN).new $(RELEASE_1_1_DESIGN); fi

# Synthesis of release 1.1 with the frozen synthesis script
synth-1.1: release-1.1
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(RELEASE_1_1_DESIGN) SYNTH_DIR=$(ECO_SYNTH_DIR)

function-1.1: release-1.1
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_1) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD)/signoff/function_1.1

model-test-1.1: release-1.1
	cd $(RELEASE_1_1) && $(MAKE) --no-print-directory -f model/model.mk model-test

# Settings of the own checks and the hand-off on the ECO layout
ECO_CHECK_SETTINGS = CHECK_LAYOUT=routed CHECKS_DIR=$(ECO_CHECKS) CHECK_RTL_DIR=$(RELEASE_1_1)/rtl \
  CHECK_DEF=$(ECO_LAYOUT)/lic_engine.final.def CHECK_SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.final.txt \
  CHECK_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) REPORT_DEF=$(ECO_LAYOUT)/lic_engine.final.def \
  VIEWS_DIR=$(ECO_HANDOFF) VIEWS_DEF=$(ECO_LAYOUT)/lic_engine.final.def CASES_DIR=$(RELEASE_1_1)/tests/cases

handoff-1.1: $(ECO_READY)
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_HANDOFF) HANDOFF_RELEASE=1.1 HANDOFF_LAYOUT=$(ECO_LAYOUT) \
	  HANDOFF_ODB=$(ECO_ODB) HANDOFF_READY=$(ECO_READY) HANDOFF_CHECKS_DIR=$(ECO_CHECKS) \
	  HANDOFF_CHECKS="$(ECO_CHECK_SETTINGS)"

views-1.1: handoff-1.1
	mkdir -p views/1.1
	cp $(addprefix $(ECO_HANDOFF)/,$(VIEW_FILES)) views/1.1/

own-checks-1.1:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_SETTINGS)
	$(MAKE) --no-print-directory lef-1.1

# Picture of the ECO layout
route-picture-1.1:
	$(call draw_layout,$(abspath $(ECO_LAYOUT))/lic_engine.final.def,runs/lic_engine_1.1_routed.png)

# The ECO keeps the outline and the pins, so its abstract equals 1.0's below the header
lef-1.1:
	@for view in views/lic_engine.lef $(ECO_HANDOFF)/lic_engine.lef; do \
	  test -s $$view || { echo "lef-1.1: $$view is missing"; exit 1; }; \
	done
	@grep -v '^#' views/lic_engine.lef > $(ECO_CHECKS)/lef_1.0.txt
	@grep -v '^#' $(ECO_HANDOFF)/lic_engine.lef > $(ECO_CHECKS)/lef_1.1.txt
	@if diff $(ECO_CHECKS)/lef_1.0.txt $(ECO_CHECKS)/lef_1.1.txt > $(ECO_CHECKS)/lef.diff; then \
	  echo "lef-1.1: the 1.1 abstract equals the 1.0 abstract below the header"; \
	else \
	  echo "lef-1.1: the abstracts differ in $$(grep -c '^[<>]' $(ECO_CHECKS)/lef.diff) lines, see $(ECO_CHECKS)/lef.diff"; \
	  exit 1; \
	fi

# Whole sign-off of the releases from a clean checkout: each routed layout, its hand-off views, whose committed
# copies the sign-off compares with them, the sign-off command and the project's own checks
signoff-1.0: $(LAYOUT_STAMPS)/final.done bump-sources
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=routed || status=1; \
	$(MAKE) --no-print-directory signoff-paths || status=1; \
	exit $$status

signoff-1.1: $(ECO_READY)
	status=0; \
	$(MAKE) --no-print-directory bump-sources BUMP_DEF=$(ECO_LAYOUT)/lic_engine.final.def BUMP_READY=$(ECO_READY) \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_1_1) || status=1; \
	$(MAKE) --no-print-directory handoff-1.1 || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1_1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_1_1) || status=1; \
	$(MAKE) --no-print-directory own-checks-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-paths SIGNOFF_NAME=lic_engine_eco1 || status=1; \
	exit $$status

SIGNOFF_FLAGS_1_1 ?= $(SIGNOFF_FLAGS)

# The routed DEF, netlist and SPEF of each release, which every later build of the releases must give byte
# for byte: their SHA-256 sums from the release runs, with paths below the build folder
RELEASE_SUMS = runs/release_sums.sha256

check-reproduced:
	cd $(BUILD) && sha256sum --strict --check $(abspath $(RELEASE_SUMS))

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory synth-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1.2 || status=1; \
	$(MAKE) --no-print-directory signoff-1.3 || status=1; \
	$(MAKE) --no-print-directory signoff-1.4 || status=1; \
	$(MAKE) --no-print-directory signoff-1.5 || status=1; \
	$(MAKE) --no-print-directory signoff-1.6 || status=1; \
	$(MAKE) --no-print-directory check-reproduced || status=1; \
	$(PYTHON) scripts/signoff_verdict.py --runs $(BUILD)/signoff --signed lic_engine lic_engine_eco1 lic_engine_1g25 \
	  lic_engine_1g25_eco1 lic_engine_1g25_lp lic_engine_1g25_compact lic_engine_1g25_sram || status=1; \
	exit $$status
