# lic_engine build

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/lic_engine.toml
SIGNOFF_CORES ?= 8
PLACED = $(BUILD)/layout/lic_engine_placed

.PHONY: all function early placed-netlist equivalence-placed ci

all: place

# Lock, design, bench and mutants checks of the sign-off command
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# Netlist of the placed design, with the scan chains stitched
placed-netlist: $(PLACED).v

$(PLACED).v: $(LAYOUT_STAMPS)/place.done flow/write_netlist.tcl
	ODB_FILE=$(PLACED).odb NETLIST_FILE=$@ $(PNR) -exit flow/write_netlist.tcl > $(BUILD)/layout/write_netlist.log 2>&1

# Equivalence of the placed netlist with the RTL
equivalence-placed: $(PLACED).v
	$(MAKE) --no-print-directory eqcheck EQUIV_NETLIST=$(PLACED).v EQUIV_SCAN=1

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
