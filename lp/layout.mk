# lic_engine release 1.4 synthesis and layout

# Release 1.0's stages run here, in a make of their own on release 1.4's folder, netlist and settings.

LP_SDC = grade/constraints/lic_engine.func.sdc
LP_CONFIG = lp/layout/config.mk
SYNTH_SDC = $(LP_SDC)
LAYOUT_SDC = $(LP_SDC)

# Leave the shared synthesis rule on a folder that nothing asks for, and synthesize with release 1.4's own script
SYNTH_DIR = $(BUILD)/synth_shared
include tools/tools.mk
SYNTH_DIR = $(BUILD)/synth
include tools/lp/synth.mk
LAYOUT_NETLIST = $(LP_SYNTH_NETLIST)
include flow/flow.mk

# The flow of release 1.0 with release 1.4's settings
LAYOUT_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LP_CONFIG)) WORK_HOME=$(LAYOUT_HOME) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(LAYOUT_THREADS) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) SCAN_CHAIN_FILE=$(LAYOUT_HOME)/scan_chains.txt \
  SCAN_CHAIN_FINAL_FILE=$(LAYOUT_HOME)/scan_chains.final.txt

# Every stage also reads release 1.4's and the grade's settings, and some stages their own scripts
LP_LAYOUT_FILES = $(LP_CONFIG) lp/layout.mk grade/layout/config.mk
$(foreach stage,floorplan place cts grt route eco final,$(eval $(LAYOUT_STAMPS)/$(stage).sum: $(LP_LAYOUT_FILES)))
$(LAYOUT_STAMPS)/floorplan.sum: grade/layout/pins.tcl grade/layout/pins_1.1.txt
$(LAYOUT_STAMPS)/cts.sum: lp/layout/cts_pre.tcl lp/layout/cts_post.tcl lp/layout/spare_gates.tcl grade/layout/spares.tcl

# Static drop at placement with the grade's macro power, which the clock tree and routing wait for
$(eval $(call layout_stage,place_ir,$(LAYOUT_STAMPS)/place.done grade/layout/check_power.tcl flow/check_power.tcl \
  $(LP_LAYOUT_FILES),$(LAYOUT_RESULTS)/3_place.odb))
$(LAYOUT_STAMPS)/place_ir.done: $(LAYOUT_STAMPS)/place_ir.sum
	$(call layout_session,grade/layout/check_power.tcl,3_10_check_power_800,GRADE_FLOW_SCRIPTS=$(abspath flow))
	touch $@
$(LAYOUT_STAMPS)/cts.sum: $(LAYOUT_STAMPS)/place_ir.done

.PHONY: place-ir
place-ir: $(LAYOUT_STAMPS)/place_ir.done

# Detailed routing waits for a global route whose slack the routed repair can close, as in the grade
ROUTE_READY_SETUP = -10
ROUTE_READY_HOLD = 5
$(eval $(call layout_stage,route_ready,$(LAYOUT_STAMPS)/grt.done grade/layout/route_ready.py $(LP_LAYOUT_FILES),\
  $(LAYOUT_LOGS)/5_1_report_grt.log))
$(LAYOUT_STAMPS)/route_ready.done: $(LAYOUT_STAMPS)/route_ready.sum
	bash -c 'set -o pipefail; $(PYTHON) grade/layout/route_ready.py $(LAYOUT_LOGS)/5_1_report_grt.log \
	  --setup $(ROUTE_READY_SETUP) --hold $(ROUTE_READY_HOLD) | tee $(LAYOUT_LOGS)/5_1_route_ready.log'
	touch $@
$(LAYOUT_STAMPS)/route.sum: $(LAYOUT_STAMPS)/route_ready.done
