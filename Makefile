# lic_engine build

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/eco.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/lic_engine.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
PLACED = $(BUILD)/layout/lic_engine_placed

.PHONY: all function early placed-netlist equivalence-placed ci handoff views signoff bump-sources signoff-paths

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

# The test command of continuous integration
ci: tools-check
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence-placed
	$(MAKE) --no-print-directory early

# Hand-off views of the routed design: GDS, abstract, netlist, parasitics, the constraints of each mode, one timing
# view for each corner, the scan chains, and the latency and stage-balance report. The timing views are written from
# constraints without the input driving cells, which the timing model would count into every arc.
HANDOFF = $(BUILD)/handoff
handoff_session = bash -c 'set -eo pipefail; . $(LAYOUT_VARS); $(1) $(PIN) $(PNR) -exit $(2) 2>&1 | tee $(HANDOFF)/$(3).log'
HANDOFF_SCRIPTS = flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_view.tcl flow/handoff_lef.py flow/handoff_header.py \
  scripts/scan_definition.py scripts/view_files.py

# Views that integration reads first, committed in views/
VIEW_FILES = lic_engine.lef lic_engine_slow.lib lic_engine_fast.lib lic_engine.func.sdc lic_engine.shift.sdc \
  lic_engine.scan.toml lic_engine.stages.txt

handoff: $(LAYOUT_STAMPS)/final.done $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/layout/lic_engine.final.gds $(HANDOFF)/lic_engine.gds
	grep -v set_driving_cell constraints/lic_engine.func.sdc > $(HANDOFF)/view.sdc
	$(call handoff_session,ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF),flow/handoff.tcl,abstract)
	bash -c 'set -e; . $(LAYOUT_VARS); $(PYTHON) flow/handoff_lef.py $(HANDOFF)/lic_engine.lef \
	  $(BUILD)/layout/lic_engine.final.def $$MAX_ROUTING_LAYER'
	$(call handoff_session,ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
	  MODE_SDC=constraints/lic_engine.func.sdc HANDOFF_SDC=$(HANDOFF)/lic_engine.func.sdc,flow/handoff_sdc.tcl,sdc_func)
	$(call handoff_session,ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) \
	  MODE_SDC=constraints/lic_engine.shift.sdc HANDOFF_SDC=$(HANDOFF)/lic_engine.shift.sdc,flow/handoff_sdc.tcl,sdc_shift)
	$(call handoff_session,ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) VIEW_CORNER=slow \
	  VIEW_LIB_FILES="$$SLOW_LIB_FILES" VIEW_SDC=$(HANDOFF)/view.sdc,flow/handoff_view.tcl,view_slow)
	$(call handoff_session,ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) VIEW_CORNER=fast \
	  VIEW_LIB_FILES="$$FAST_LIB_FILES" VIEW_SDC=$(HANDOFF)/view.sdc,flow/handoff_view.tcl,view_fast)
	rm $(HANDOFF)/view.sdc
	$(PIN) $(PYTHON) scripts/scan_definition.py --chains $(BUILD)/layout/scan_chains.final.txt \
	  --netlist $(HANDOFF)/lic_engine.v --shift-sdc constraints/lic_engine.shift.sdc \
	  --func-sdc constraints/lic_engine.func.sdc --out $(HANDOFF)/lic_engine.scan.toml $(LIBERTY)
	$(MAKE) --no-print-directory stage-report CHECK_LAYOUT=routed
	cp $(CHECKS_DIR)/stage_report.txt $(HANDOFF)/lic_engine.stages.txt
	$(PYTHON) flow/handoff_header.py --written $(HANDOFF)/lic_engine.lef $(HANDOFF)/lic_engine_slow.lib \
	  $(HANDOFF)/lic_engine_fast.lib
	$(PYTHON) flow/handoff_header.py $(HANDOFF)/lic_engine.func.sdc $(HANDOFF)/lic_engine.shift.sdc \
	  $(HANDOFF)/lic_engine.scan.toml $(HANDOFF)/lic_engine.stages.txt
	cd $(HANDOFF) && for view in lic_engine.gds lic_engine.v lic_engine.spef; do \
	  echo "# $$view: $$(stat -c %s $$view) bytes"; sha256sum $$view; \
	done > SHA256SUMS
	ls -l $(HANDOFF)

# Feed points of the chip's bumps on the routed grid, which the sign-off configuration must hold
BUMP_SOURCES = $(BUILD)/layout/bump_sources.toml

bump-sources: $(LAYOUT_STAMPS)/final.done scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py $(BUILD)/layout/lic_engine.final.def > $(BUMP_SOURCES)
	@grep '^sources\.' $(BUMP_SOURCES) > $(BUMP_SOURCES).new
	@grep '^sources\.' $(SIGNOFF_CONFIG) > $(BUMP_SOURCES).old || true
	@if cmp -s $(BUMP_SOURCES).new $(BUMP_SOURCES).old; then \
	  echo "bump sources: $(SIGNOFF_CONFIG) holds the feed points of the routed grid"; \
	else \
	  echo "bump sources: $(SIGNOFF_CONFIG) differs from $(BUMP_SOURCES); copy its sources lines into [power]"; \
	  exit 1; \
	fi

# Worst setup, hold and shift paths of the last whole sign-off, for its run record
signoff-paths:
	$(PYTHON) scripts/signoff_paths.py $(BUILD)/signoff/lic_engine | tee $(BUILD)/signoff/paths.rst

# Copy the views that integration reads first into views/
views: handoff
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/

# Whole sign-off from a clean checkout: the routed layout, the hand-off views, whose copies in views/ the sign-off
# compares with them, the sign-off command and the project's own checks
signoff: $(LAYOUT_STAMPS)/final.done bump-sources
	status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_LAYOUT=routed || status=1; \
	$(MAKE) --no-print-directory signoff-paths || status=1; \
	exit $$status
