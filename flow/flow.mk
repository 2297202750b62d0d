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
  SDC_FILE=$(abspath $(LAYOUT_SDC)) SCAN_CHAIN_FILE=$(LAYOUT_HOME)/scan_chains.txt

# Run a script in a fresh session with the flow's variables
layout_session = bash -c 'set -eo pipefail; cd $(FLOW_HOME) && . $(LAYOUT_VARS); \
  $(3) $(PNR) -exit $(abspath $(1)) 2>&1 | tee $(LAYOUT_LOGS)/$(2).log'

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: floorplan place place-picture

floorplan: $(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/scan_enable.sdc
	rm -rf $(LAYOUT_HOME)/results $(LAYOUT_HOME)/logs $(LAYOUT_HOME)/reports $(LAYOUT_HOME)/objects
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cat $(LAYOUT_SDC) flow/scan_enable.sdc > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) vars
	$(LAYOUT_FLOW) do-1_synth do-floorplan

place: floorplan
	$(LAYOUT_FLOW) do-place
	for stage in $(FLOORPLAN_STAGES) $(PLACE_STAGES); do \
	  ODB_FILE=$(LAYOUT_RESULTS)/$$stage.odb DEF_FILE=$(LAYOUT_RESULTS)/$$stage.def \
	    $(PNR) -exit $(abspath flow/write_def.tcl) > $(LAYOUT_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_HOME)/lic_engine_placed.def
	cp $(LAYOUT_RESULTS)/3_5_place_dp.odb $(LAYOUT_HOME)/lic_engine_placed.odb
	$(call layout_session,flow/check_layout.tcl,3_6_check_layout)
	$(call layout_session,flow/report_place.tcl,3_7_report_place)
	$(call layout_session,flow/check_power.tcl,3_8_check_power)
	$(call layout_session,scripts/check_floorplan.tcl,3_9_check_floorplan,DEF_FILE=$(LAYOUT_HOME)/lic_engine_placed.def)

# Draw the placed layout with the open tools' viewer, then shrink the picture
place-picture:
	bash -c 'cd $(FLOW_HOME) && . $(LAYOUT_VARS); DEF_FILE=$(LAYOUT_HOME)/lic_engine_placed.def \
	  IMAGE_FILE=$(LAYOUT_HOME)/lic_engine_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(abspath flow/picture.tcl)'
	convert $(LAYOUT_HOME)/lic_engine_placed.png -resize 640x -colors 64 runs/lic_engine_placed.png
