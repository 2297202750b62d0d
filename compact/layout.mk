# lic_engine release 1.5 layout

# Release 1.4's make runs with release 1.5's settings in place of its own; these are the stages' further inputs
COMPACT_LAYOUT_FILES = compact/layout/config.mk compact/layout.mk lp/layout/config.mk
$(foreach stage,floorplan place place_ir cts grt route_ready route eco final,\
  $(eval $(LAYOUT_STAMPS)/$(stage).sum: $(COMPACT_LAYOUT_FILES)))
$(LAYOUT_STAMPS)/floorplan.sum: compact/layout/macros.tcl compact/layout/pins.tcl

# Release 1.0's floorplan check holds the CDF files beside the notch, where release 1.5 has no room for them, so the
# place stage runs a patched copy of the check
COMPACT_FLOORPLAN_CHECK = $(LAYOUT_HOME)/check_floorplan.tcl
$(COMPACT_FLOORPLAN_CHECK): scripts/check_floorplan.tcl compact/layout/check_floorplan.patch
	@mkdir -p $(@D)
	patch --batch -o $@ scripts/check_floorplan.tcl < compact/layout/check_floorplan.patch

$(LAYOUT_STAMPS)/place.sum: compact/layout/check_floorplan.patch
$(LAYOUT_STAMPS)/place.done: $(COMPACT_FLOORPLAN_CHECK)
	$(LAYOUT_FLOW) do-place
	$(call write_defs,$(PLACE_STAGES))
	cp $(LAYOUT_RESULTS)/3_5_place_dp.def $(LAYOUT_HOME)/lic_engine_placed.def
	cp $(LAYOUT_RESULTS)/3_5_place_dp.odb $(LAYOUT_HOME)/lic_engine_placed.odb
	$(call layout_session,flow/check_layout.tcl,3_6_check_layout)
	$(call layout_session,flow/report_place.tcl,3_7_report_place)
	$(call layout_session,flow/check_power.tcl,3_8_check_power)
	$(call layout_session,$(COMPACT_FLOORPLAN_CHECK),3_9_check_floorplan,DEF_FILE=$(LAYOUT_HOME)/lic_engine_placed.def)
	touch $@
