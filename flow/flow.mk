# Layout stages

LAYOUT_NETLIST ?= $(BUILD)/synth/lic_engine.v
LAYOUT_SDC ?= constraints/lic_engine.func.sdc
LAYOUT_HOME = $(abspath $(BUILD)/layout)
LAYOUT_RESULTS = $(LAYOUT_HOME)/results/asap7/lic_engine/base
LAYOUT_LOGS = $(LAYOUT_HOME)/logs/asap7/lic_engine/base
LAYOUT_REPORTS = $(LAYOUT_HOME)/reports/asap7/lic_engine/base
LAYOUT_VARS = $(LAYOUT_HOME)/objects/asap7/lic_engine/base/vars.sh
LAYOUT_STAMPS = $(LAYOUT_HOME)/stamps
LAYOUT_THREADS = $(or $(THREADS),8)

LAYOUT_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(LAYOUT_HOME) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(LAYOUT_THREADS) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) SCAN_CHAIN_FILE=$(LAYOUT_HOME)/scan_chains.txt \
  SCAN_CHAIN_FINAL_FILE=$(LAYOUT_HOME)/scan_chains.final.txt

# Run a script in a fresh session with the flow's variables
layout_session = bash -c 'set -eo pipefail; cd $(FLOW_HOME) && . $(LAYOUT_VARS); \
  $(3) $(PIN) $(PNR) -exit $(abspath $(1)) 2>&1 | tee $(LAYOUT_LOGS)/$(2).log'

# Write the DEF of each saved stage
write_defs = for stage in $(1); do \
  ODB_FILE=$(LAYOUT_RESULTS)/$$stage.odb DEF_FILE=$(LAYOUT_RESULTS)/$$stage.def \
    $(PNR) -exit $(abspath flow/write_def.tcl) > $(LAYOUT_LOGS)/$$stage.def.log 2>&1 || exit 1; \
  done

# Settings of the stage report: database, parasitics, chain file
stage_report = STAGE_ODB=$(1).odb STAGE_SDC=$(1).sdc STAGE_PARASITICS=$(2) \
  STAGE_SPEF=$(LAYOUT_RESULTS)/$(1).spef STAGE_CHAINS=$(LAYOUT_HOME)/scan_chains.final.txt

# The global router lists what it leaves over capacity in its last report
grt_overflow = STAGE_CONGESTION=$(LAYOUT_REPORTS)/congestion_post_recover_power.rpt

# A stage runs when the checksums of its inputs change: its sources, the
# settings of both make files, and the files that the stage before it wrote.
# Its stamp is rewritten only then, and its marker is touched when the stage
# passes.
define layout_stage
$(LAYOUT_STAMPS)/$(1).sum: $(2) flow/config.mk flow/flow.mk FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE %.done,$$^) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: $(1) has new inputs"; fi
endef

# Timing repair after the clock tree and at global routing aims at 60 ps of setup slack, so that the slowest stages
# come down towards the others (the specification holds every stage's routed worst path within 20% of the slowest
# stage's), and removes no buffer, since with the margin it took out an input port's buffer (runs/signoff_3.rst).
# Placement keeps the flow's own settings.
REPAIR_SETTINGS = SETUP_SLACK_MARGIN=60 SKIP_BUFFER_REMOVAL=1

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

.PHONY: floorplan place cts grt detail-route eco route layout place-picture route-picture FORCE
FORCE:

floorplan: $(LAYOUT_STAMPS)/floorplan.done
place: $(LAYOUT_STAMPS)/place.done
cts: $(LAYOUT_STAMPS)/cts.done
grt: $(LAYOUT_STAMPS)/grt.done
detail-route: $(LAYOUT_STAMPS)/route.done
eco: $(LAYOUT_STAMPS)/eco.done
route layout: $(LAYOUT_STAMPS)/final.done

# Floorplan, scan swap, macros, pins and power grid
$(eval $(call layout_stage,floorplan,$(LAYOUT_NETLIST) $(LAYOUT_SDC) flow/scan_enable.sdc flow/scan_swap.tcl \
  flow/pins.tcl flow/macros.tcl flow/pdn.tcl))
$(LAYOUT_STAMPS)/floorplan.done: $(LAYOUT_STAMPS)/floorplan.sum
	find $(LAYOUT_STAMPS) -type f ! -name floorplan.sum -delete
	rm -rf $(LAYOUT_HOME)/results $(LAYOUT_HOME)/logs $(LAYOUT_HOME)/reports $(LAYOUT_HOME)/objects
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cat $(LAYOUT_SDC) flow/scan_enable.sdc > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) vars
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	$(call write_defs,$(FLOORPLAN_STAGES))
	touch $@

# Placement, scan stitching and the placed checks
$(eval $(call layout_stage,place,$(LAYOUT_STAMPS)/floorplan.done flow/scan_stitch.tcl flow/check_layout.tcl \
  flow/report_place.tcl flow/check_power.tcl scripts/check_floorplan.tcl,$(LAYOUT_RESULTS)/2_floorplan.odb))
$(LAYOUT_STAMPS)/place.done: $(LAYOUT_STAMPS)/place.sum
	$(LAYOUT_FLOW) do-place
	$(call write_defs,$(PLACE_STAGES))
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_HOME)/lic_engine_placed.def
	cp $(LAYOUT_RESULTS)/3_5_place_dp.odb $(LAYOUT_HOME)/lic_engine_placed.odb
	$(call layout_session,flow/check_layout.tcl,3_6_check_layout)
	$(call layout_session,flow/report_place.tcl,3_7_report_place)
	$(call layout_session,flow/check_power.tcl,3_8_check_power)
	$(call layout_session,scripts/check_floorplan.tcl,3_9_check_floorplan,DEF_FILE=$(LAYOUT_HOME)/lic_engine_placed.def)
	touch $@

# Register cloning, clock tree, and setup and hold repair at both corners
$(eval $(call layout_stage,cts,$(LAYOUT_STAMPS)/place.done flow/clone.tcl flow/scan_enable_tree.tcl flow/cts_pre.tcl flow/cts_post.tcl \
  flow/report_stage.tcl,\
  $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_HOME)/scan_chains.txt))
$(LAYOUT_STAMPS)/cts.done: $(LAYOUT_STAMPS)/cts.sum
	$(LAYOUT_FLOW) do-4_1_cts do-4_cts $(REPAIR_SETTINGS)
	$(call write_defs,4_cts)
	$(call layout_session,flow/report_stage.tcl,4_2_report_cts,$(call stage_report,4_cts,placement))
	touch $@

# Global routing with repair on its parasitics; the report fails on overflow
$(eval $(call layout_stage,grt,$(LAYOUT_STAMPS)/cts.done flow/grt_pre.tcl flow/report_stage.tcl,$(LAYOUT_RESULTS)/4_cts.odb))
$(LAYOUT_STAMPS)/grt.done: $(LAYOUT_STAMPS)/grt.sum
	rm -f $(LAYOUT_REPORTS)/congestion*.rpt
	$(LAYOUT_FLOW) do-5_1_grt $(REPAIR_SETTINGS)
	$(call write_defs,5_1_grt)
	$(call layout_session,flow/report_stage.tcl,5_1_report_grt,$(call stage_report,5_1_grt,global_routing) $(grt_overflow))
	touch $@

# Detailed routing, antenna repair and filler cells
$(eval $(call layout_stage,route,$(LAYOUT_STAMPS)/grt.done,$(LAYOUT_RESULTS)/5_1_grt.odb))
$(LAYOUT_STAMPS)/route.done: $(LAYOUT_STAMPS)/route.sum
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_defs,5_route)
	touch $@

# Repair of the last timing violations on the extracted routed design
$(eval $(call layout_stage,eco,$(LAYOUT_STAMPS)/route.done flow/eco.tcl,$(LAYOUT_RESULTS)/5_route.odb))
$(LAYOUT_STAMPS)/eco.done: $(LAYOUT_STAMPS)/eco.sum
	$(call layout_session,flow/eco.tcl,5_4_eco)
	$(call write_defs,5_4_eco)
	touch $@

# Final report, GDS, and the checks of the routed layout
$(eval $(call layout_stage,final,$(LAYOUT_STAMPS)/eco.done flow/report_stage.tcl,$(LAYOUT_RESULTS)/5_4_eco.odb))
$(LAYOUT_STAMPS)/final.done: $(LAYOUT_STAMPS)/final.sum
	cp $(LAYOUT_RESULTS)/5_4_eco.odb $(LAYOUT_RESULTS)/6_1_fill.odb
	$(LAYOUT_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_HOME)/lic_engine.final.def
	cp $(LAYOUT_RESULTS)/6_final.gds $(LAYOUT_HOME)/lic_engine.final.gds
	$(call layout_session,flow/report_stage.tcl,6_9_report_route,$(call stage_report,6_final,extracted))
	touch $@

# Draw a layout with the open tools' viewer, then shrink the picture
draw_layout = bash -c 'cd $(FLOW_HOME) && . $(LAYOUT_VARS); DEF_FILE=$(1) \
  IMAGE_FILE=$(basename $(1)).png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit $(abspath flow/picture.tcl)' && \
  convert $(basename $(1)).png -resize 640x -colors 64 $(2)

place-picture:
	$(call draw_layout,$(LAYOUT_HOME)/lic_engine_placed.def,runs/lic_engine_placed.png)

route-picture:
	$(call draw_layout,$(LAYOUT_HOME)/lic_engine.final.def,runs/lic_engine_routed.png)
