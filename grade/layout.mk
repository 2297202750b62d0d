# lic_engine 1.25 GHz grade synthesis and layout

# Release 1.0's stages run here unchanged, in a make of their own on the grade's folder, netlist and settings.

GRADE_SDC = grade/constraints/lic_engine.func.sdc
GRADE_CONFIG = grade/layout/config.mk
SYNTH_SDC = $(GRADE_SDC)
LAYOUT_SDC = $(GRADE_SDC)

include tools/tools.mk
LAYOUT_NETLIST = $(SYNTH_NETLIST)
include flow/flow.mk

# The flow of release 1.0 with the grade's settings
LAYOUT_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(GRADE_CONFIG)) WORK_HOME=$(LAYOUT_HOME) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(LAYOUT_THREADS) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) SCAN_CHAIN_FILE=$(LAYOUT_HOME)/scan_chains.txt \
  SCAN_CHAIN_FINAL_FILE=$(LAYOUT_HOME)/scan_chains.final.txt

# Every stage also reads the grade's settings, and some stages its own scripts
GRADE_LAYOUT_FILES = $(GRADE_CONFIG) grade/layout.mk
$(foreach stage,floorplan place cts grt route eco final,$(eval $(LAYOUT_STAMPS)/$(stage).sum: $(GRADE_LAYOUT_FILES)))
$(LAYOUT_STAMPS)/floorplan.sum: grade/layout/pins.tcl grade/layout/pins_1.1.txt
$(LAYOUT_STAMPS)/cts.sum: grade/layout/cts_pre.tcl grade/layout/spares.tcl

# Static drop at placement with the grade's power, which the clock tree and routing wait for
$(eval $(call layout_stage,place_ir,$(LAYOUT_STAMPS)/place.done grade/layout/check_power.tcl flow/check_power.tcl \
  $(GRADE_LAYOUT_FILES),$(LAYOUT_RESULTS)/3_place.odb))
$(LAYOUT_STAMPS)/place_ir.done: $(LAYOUT_STAMPS)/place_ir.sum
	$(call layout_session,grade/layout/check_power.tcl,3_10_check_power_800,GRADE_FLOW_SCRIPTS=$(abspath flow))
	touch $@
$(LAYOUT_STAMPS)/cts.sum: $(LAYOUT_STAMPS)/place_ir.done

.PHONY: place-ir
place-ir: $(LAYOUT_STAMPS)/place_ir.done

# Detailed routing waits for a global route whose slack the routed repair can close. From global routing to sign-off
# the grade's first layout gained 9 ps of setup and lost 5 ps of hold (runs/grade_1.rst).
ROUTE_READY_SETUP = -10
ROUTE_READY_HOLD = 5
$(eval $(call layout_stage,route_ready,$(LAYOUT_STAMPS)/grt.done grade/layout/route_ready.py $(GRADE_LAYOUT_FILES),\
  $(LAYOUT_LOGS)/5_1_report_grt.log))
$(LAYOUT_STAMPS)/route_ready.done: $(LAYOUT_STAMPS)/route_ready.sum
	bash -c 'set -o pipefail; $(PYTHON) grade/layout/route_ready.py $(LAYOUT_LOGS)/5_1_report_grt.log \
	  --setup $(ROUTE_READY_SETUP) --hold $(ROUTE_READY_HOLD) | tee $(LAYOUT_LOGS)/5_1_route_ready.log'
	touch $@
$(LAYOUT_STAMPS)/route.sum: $(LAYOUT_STAMPS)/route_ready.done
