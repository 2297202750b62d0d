# Release 1.1 functional ECO on the routed 1.0 layout

# Inputs: the synthesized netlists of both releases and the routed 1.0 layout
ECO_SYNTH_NETLIST ?= $(ECO_BUILD)/synth/lic_engine.v
ECO_BASE_NETLIST ?= $(BUILD)/synth/lic_engine.v
ECO_START_DONE ?= $(LAYOUT_STAMPS)/final.done
ECO_START = $(LAYOUT_RESULTS)/6_final.odb
ECO_START_FILES = $(ECO_START) $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.sdc \
  $(LAYOUT_RESULTS)/6_final.spef $(LAYOUT_HOME)/lic_engine.final.def $(LAYOUT_HOME)/scan_chains.final.txt

# The ECO's own run of the layout flow, as variant eco1 of the same design
ECO_BUILD ?= $(BUILD)/eco1
ECO_LAYOUT ?= $(ECO_BUILD)/layout
ECO_VARIANT = eco1
ECO_HOME = $(abspath $(ECO_LAYOUT))
ECO_RESULTS = $(ECO_HOME)/results/asap7/lic_engine/$(ECO_VARIANT)
ECO_LOGS = $(ECO_HOME)/logs/asap7/lic_engine/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_HOME)/reports/asap7/lic_engine/$(ECO_VARIANT)
ECO_VARS = $(ECO_HOME)/objects/asap7/lic_engine/$(ECO_VARIANT)/vars.sh
ECO_STAMPS = $(abspath $(ECO_BUILD)/stamps)
ECO_THREADS = $(or $(THREADS),8)
ECO_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_HOME) FLOW_VARIANT=$(ECO_VARIANT) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(abspath $(LAYOUT_SDC))

# Spare cells: the grid pitch of the groups over the L, and the groups among each of the CDF and
# range-coder units. A group holds nine spares and their tie cell, so 41 groups give 369 spares,
# about 1% of the layout's cells.
ECO_SPARE_PITCH = 21.5
ECO_SPARE_NEAR = 4

# Run a script in a fresh session with the variant's variables
eco_session = bash -c 'set -eo pipefail; cd $(FLOW_HOME) && . $(ECO_VARS); \
  ECO_SCRIPTS=$(abspath eco) ECO_SDC=$(ECO_RESULTS)/5_route.sdc ECO_TOUCHED=$(ECO_RESULTS)/eco_1_touched.txt \
  ECO_SPARE_PITCH=$(ECO_SPARE_PITCH) ECO_SPARE_NEAR=$(ECO_SPARE_NEAR) $(3) \
  $(PIN) $(PNR) -threads $(ECO_THREADS) -exit $(abspath $(1)) 2>&1 | tee $(ECO_LOGS)/$(2).log'

# A stage runs when the checksums of its inputs change, as in the 1.0 flow
define eco_stage
$(ECO_STAMPS)/$(1).sum: $(2) eco/eco.mk eco/load.tcl FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE %.done,$$^) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: $(1) has new inputs"; fi
endef

.PHONY: eco1-cone eco1-place eco1-spares eco1-route eco1-repair eco1-layout
eco1-cone: $(ECO_STAMPS)/cone.done
eco1-place: $(ECO_STAMPS)/place.done
eco1-spares: $(ECO_STAMPS)/spares.done
eco1-route: $(ECO_STAMPS)/route.done
eco1-repair: $(ECO_STAMPS)/repair.done
eco1-layout: $(ECO_STAMPS)/final.done

# Cone patch: the changed registers' fan-in cones copied from the 1.1 netlist
$(eval $(call eco_stage,cone,$(ECO_START_DONE) $(ECO_BASE_NETLIST) $(ECO_SYNTH_NETLIST) eco/cone_patch.py eco/cone_patch.tcl,\
  $(ECO_START_FILES)))
$(ECO_STAMPS)/cone.done: $(ECO_STAMPS)/cone.sum
	find $(ECO_STAMPS) -type f ! -name cone.sum -delete
	rm -rf $(ECO_HOME)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_FLOW) vars
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	bash -o pipefail -c '$(PIN) $(PYTHON) eco/cone_patch.py --old $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --layout $(LAYOUT_RESULTS)/6_final.v --def $(LAYOUT_HOME)/lic_engine.final.def $(addprefix --lib ,$(LIBERTY)) \
	  --edits $(ECO_RESULTS)/eco_1_edits.txt --report $(ECO_REPORTS)/eco_1_cone.rpt 2>&1 | tee $(ECO_LOGS)/eco_1_cone_patch.log'
	$(call eco_session,eco/cone_patch.tcl,eco_1_cone,ECO_START=$(ECO_START) ECO_EDITS=$(ECO_RESULTS)/eco_1_edits.txt)
	touch $@

# Placement of the new cells, every start cell locked
$(eval $(call eco_stage,place,$(ECO_STAMPS)/cone.done eco/place.tcl,$(ECO_RESULTS)/eco_1_cone.odb))
$(ECO_STAMPS)/place.done: $(ECO_STAMPS)/place.sum
	$(call eco_session,eco/place.tcl,eco_2_place)
	touch $@

# Spare cells in free rows
$(eval $(call eco_stage,spares,$(ECO_STAMPS)/place.done eco/spares.tcl,$(ECO_RESULTS)/eco_2_place.odb))
$(ECO_STAMPS)/spares.done: $(ECO_STAMPS)/spares.sum
	$(call eco_session,eco/spares.tcl,eco_3_spares)
	touch $@

# Incremental global and detailed routing of the changed nets
$(eval $(call eco_stage,route,$(ECO_STAMPS)/spares.done eco/route.tcl,\
  $(ECO_RESULTS)/eco_3_spares.odb $(ECO_RESULTS)/eco_1_touched.txt))
$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/route.sum
	$(call eco_session,eco/route.tcl,eco_4_route)
	touch $@

# Repair on the extracted wires, fill and supply connections
$(eval $(call eco_stage,repair,$(ECO_STAMPS)/route.done eco/repair.tcl flow/config.mk,$(ECO_RESULTS)/eco_4_route.odb))
$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/repair.sum
	$(call eco_session,eco/repair.tcl,eco_5_repair)
	touch $@

# Final report, GDS, the ECO's outputs and its log with the timing of both layouts
ECO_OUTPUTS = $(ECO_HOME)/lic_engine.final
ECO_ODB = $(ECO_OUTPUTS).odb
ECO_READY = $(ECO_STAMPS)/final.done
$(eval $(call eco_stage,final,$(ECO_STAMPS)/repair.done eco/timing.tcl eco/eco_log.py,$(ECO_RESULTS)/6_1_fill.odb))
$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/final.sum
	$(ECO_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUTPUTS).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_OUTPUTS).gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_OUTPUTS).odb
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUTPUTS).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_OUTPUTS).spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_OUTPUTS).sdc
	cp $(LAYOUT_HOME)/scan_chains.final.txt $(ECO_HOME)/scan_chains.final.txt
	$(call eco_session,eco/timing.tcl,eco_6_timing_before,ECO_TIMING_ODB=$(ECO_START) \
	  ECO_TIMING_SPEF=$(LAYOUT_RESULTS)/6_final.spef ECO_TIMING_REPORT=$(ECO_REPORTS)/eco_6_timing_before.rpt)
	$(call eco_session,eco/timing.tcl,eco_6_timing_after,ECO_TIMING_ODB=$(ECO_RESULTS)/6_final.odb \
	  ECO_TIMING_SPEF=$(ECO_RESULTS)/6_final.spef ECO_TIMING_REPORT=$(ECO_REPORTS)/eco_6_timing_after.rpt)
	$(PYTHON) eco/eco_log.py --reports $(ECO_REPORTS) --out $(ECO_HOME)/eco.log
	touch $@
