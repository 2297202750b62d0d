# Layout stages

LAYOUT_NETLIST ?= $(BUILD)/synth/lic_engine.v
LAYOUT_SDC ?= constraints/lic_engine.func.sdc
LAYOUT_HOME = $(abspath $(BUILD)/layout)
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/asap7/lic_engine/base
LAYOUT_LOGS = $(LAYOUT_HOME)/logs/asap7/lic_engine/base
LAYOUT_VARS = $(LAYOUT_HOME)/objects/asap7/lic_engine/base/vars.sh
LAYOUT_THREADS = $(or $(THREADS),8)

LAYOUT_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_HOME) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(LAYOUT_THREADS) \
  SDC_FILE=$(abspath $(LAYOUT_SDC))

.PHONY: floorplan

floorplan: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	rm -rf $(LAYOUT_HOME)/results $(LAYOUT_HOME)/logs $(LAYOUT_HOME)/reports $(LAYOUT_HOME)/objects
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) vars
	$(LAYOUT_FLOW) do-1_synth do-floorplan
