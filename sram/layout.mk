# lic_engine release 1.6 layout

# The CDF SRAM's view, for synthesis and for the checks that read the libraries
LIBERTY += $(ASAP7_NLDM)/fakeram7_64x256.lib

# Release 1.4's make runs with release 1.6's settings in place of its own; these are the stages' further inputs
SRAM_LAYOUT_FILES = sram/layout/config.mk sram/layout.mk lp/layout/config.mk
$(foreach stage,floorplan place place_ir cts grt route_ready route eco final,\
  $(eval $(LAYOUT_STAMPS)/$(stage).sum: $(SRAM_LAYOUT_FILES)))

# Copies of the shared scripts that name the quarter files, patched for the two SRAMs
SRAM_MACROS = $(LAYOUT_HOME)/macros.tcl
SRAM_FLOORPLAN_CHECK = $(LAYOUT_HOME)/check_floorplan.tcl
SRAM_POWER_CHECK = $(LAYOUT_HOME)/check_power.tcl
SRAM_STAGE_REPORT = $(LAYOUT_HOME)/stage_report.tcl

define patched_copy
$(1): $(2) sram/layout/$(3)
	@mkdir -p $$(@D)
	patch --batch --quiet -o $$@.new $(2) < sram/layout/$(3)
	mv $$@.new $$@
endef
$(eval $(call patched_copy,$(SRAM_MACROS),flow/macros.tcl,macros.patch))
$(eval $(call patched_copy,$(SRAM_FLOORPLAN_CHECK),scripts/check_floorplan.tcl,check_floorplan.patch))
$(eval $(call patched_copy,$(SRAM_POWER_CHECK),flow/check_power.tcl,check_power.patch))
$(eval $(call patched_copy,$(SRAM_STAGE_REPORT),scripts/stage_report.tcl,stage_report.patch))

# The stage report's copy sources the stage timing from its own folder
$(LAYOUT_HOME)/stage_timing.tcl: scripts/stage_timing.tcl
	@mkdir -p $(@D)
	cp $< $@

.PHONY: layout-scripts
layout-scripts: $(SRAM_MACROS) $(SRAM_FLOORPLAN_CHECK) $(SRAM_POWER_CHECK) $(SRAM_STAGE_REPORT) \
  $(LAYOUT_HOME)/stage_timing.tcl

# Floorplan with the macro script's copy
$(LAYOUT_STAMPS)/floorplan.sum: sram/layout/macros.patch
$(LAYOUT_STAMPS)/floorplan.done: $(SRAM_MACROS)

# Placement with the copies of the floorplan and drop checks
$(LAYOUT_STAMPS)/place.sum: sram/layout/check_floorplan.patch sram/layout/check_power.patch
$(LAYOUT_STAMPS)/place.done: $(SRAM_FLOORPLAN_CHECK) $(SRAM_POWER_CHECK)
	$(LAYOUT_FLOW) do-place
	$(call write_defs,$(PLACE_STAGES))
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_HOME)/lic_engine_placed.def
	cp $(LAYOUT_RESULTS)/3_5_place_dp.odb $(LAYOUT_HOME)/lic_engine_placed.odb
	$(call layout_session,flow/check_layout.tcl,3_6_check_layout)
	$(call layout_session,flow/report_place.tcl,3_7_report_place)
	$(call layout_session,$(SRAM_POWER_CHECK),3_8_check_power)
	$(call layout_session,$(SRAM_FLOORPLAN_CHECK),3_9_check_floorplan,DEF_FILE=$(LAYOUT_HOME)/lic_engine_placed.def)
	touch $@

# Drop at 800 ps: the grade's scaling around the drop check's copy
$(LAYOUT_STAMPS)/place_ir.sum: sram/layout/check_power.patch
$(LAYOUT_STAMPS)/place_ir.done: $(SRAM_POWER_CHECK)
	$(call layout_session,grade/layout/check_power.tcl,3_10_check_power_800,GRADE_FLOW_SCRIPTS=$(LAYOUT_HOME))
	touch $@

# The hand-off's stage report runs the copy, which the routed layout leaves in place
$(LAYOUT_STAMPS)/final.done: | $(SRAM_STAGE_REPORT) $(LAYOUT_HOME)/stage_timing.tcl
