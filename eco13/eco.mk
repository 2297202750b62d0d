# Release 1.3: metal-only ECO on release 1.2's routed layout

# Start: the grade's routed layout and netlist; target: release 1.3's synthesized netlist
ECO13_START_DONE ?= $(GRADE_STAMPS)/final.done
ECO13_START_DEF = $(abspath $(GRADE_LAYOUT))/lic_engine.final.def
ECO13_START_NETLIST = $(abspath $(GRADE_LAYOUT_RESULTS))/6_final.v
ECO13_START_SDC = $(abspath $(GRADE_LAYOUT_RESULTS))/6_final.sdc
ECO13_START_ODB = $(abspath $(GRADE_LAYOUT_RESULTS))/6_final.odb

# The ECO's own run of the grade's flow, as variant eco13
ECO13_HOME = $(abspath $(ECO13_BUILD)/layout)
ECO13_VARIANT = eco13
ECO13_RESULTS = $(ECO13_HOME)/results/asap7/lic_engine/$(ECO13_VARIANT)
ECO13_LOGS = $(ECO13_HOME)/logs/asap7/lic_engine/$(ECO13_VARIANT)
ECO13_REPORTS = $(ECO13_HOME)/reports/asap7/lic_engine/$(ECO13_VARIANT)
ECO13_VARS = $(ECO13_HOME)/objects/asap7/lic_engine/$(ECO13_VARIANT)/vars.sh
ECO13_STAMPS = $(abspath $(ECO13_BUILD)/stamps)
ECO13_THREADS = $(or $(THREADS),8)
ECO13_FLOW = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath grade/layout/config.mk) WORK_HOME=$(ECO13_HOME) FLOW_VARIANT=$(ECO13_VARIANT) \
  OPENROAD_EXE=$(shell command -v $(PNR)) NUM_CORES=$(ECO13_THREADS) SDC_FILE=$(abspath $(GRADE_SDC))

# The change keeps M5 and above: patched nets are routed again on M2 to M4 only, and a net that gains a pin may
# have had wiring only there
ECO13_BOTTOM_LAYER = M2
ECO13_TOP_LAYER = M4
ECO13_REROUTE_LAYERS = M1,M2,M3,M4

# Run a script in a fresh session with the variant's variables
eco13_session = bash -c 'set -eo pipefail; cd $(FLOW_HOME) && . $(ECO13_VARS); $(3) \
  $(PIN) $(PNR) -threads $(ECO13_THREADS) -exit $(abspath $(1)) 2>&1 | tee $(ECO13_LOGS)/$(2).log'

# Settings of a timing session: database, constraints, parasitics or placement, report, edits, limits
eco13_timing = ECO13_TIMING_ODB=$(1) ECO13_TIMING_SDC=$(2) ECO13_TIMING_SPEF=$(3) \
  ECO13_TIMING_REPORT=$(ECO13_REPORTS)/$(4).rpt ECO13_APPLY_EDITS=$(5) ECO13_EDITS=$(abspath eco13/edits.txt) \
  ECO13_TIMING_LIMITS=$(6)

ECO13_START_SPEF = $(abspath $(GRADE_LAYOUT_RESULTS))/6_final.spef
ECO13_PLAN_BEFORE = $(call eco13_timing,$(ECO13_START_ODB),$(ECO13_START_SDC),placement,eco13_1_plan_before,0,0)
ECO13_PLAN_AFTER = $(call eco13_timing,$(ECO13_START_ODB),$(ECO13_START_SDC),placement,eco13_1_plan_after,1,0)
ECO13_TIMING_BEFORE = $(call eco13_timing,$(ECO13_START_ODB),$(ECO13_START_SDC),$(ECO13_START_SPEF),eco13_4_timing_before,0,0)
ECO13_TIMING_AFTER = $(call eco13_timing,$(ECO13_OUTPUTS).odb,$(ECO13_OUTPUTS).sdc,$(ECO13_OUTPUTS).spef,eco13_4_timing_after,0,1)

# A stage runs when the checksums of its inputs change
define eco13_stage
$(ECO13_STAMPS)/$(1).sum: $(2) eco13/eco.mk FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE %.done,$$^) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco13: $(1) has new inputs"; fi
endef

.PHONY: eco13-check eco13-connect eco13-route eco13-layout eco13-timing

eco13-check: $(ECO13_STAMPS)/check.done
eco13-connect: $(ECO13_STAMPS)/connect.done
eco13-route: $(ECO13_STAMPS)/route.done
eco13-layout: $(ECO13_STAMPS)/final.done
eco13-timing: $(ECO13_STAMPS)/timing.done

# Check the edits: every register input of the edited 1.2 netlist against release 1.3's synthesis. Scan outputs and
# spare flops have no counterpart there.
$(eval $(call eco13_stage,check,$(ECO13_START_DONE) $(ECO13_SYNTH_NETLIST) eco13/edits.txt eco13/check_edits.py eco13/edits.py \
  eco/cone_patch.py,$(ECO13_START_NETLIST)))
$(ECO13_STAMPS)/check.done: $(ECO13_STAMPS)/check.sum
	find $(ECO13_STAMPS) -type f ! -name check.sum -delete
	rm -rf $(ECO13_HOME)
	mkdir -p $(ECO13_RESULTS) $(ECO13_LOGS) $(ECO13_REPORTS)
	$(ECO13_FLOW) vars
	bash -o pipefail -c '$(PIN) $(PYTHON) eco13/check_edits.py --layout $(ECO13_START_NETLIST) \
	  --new $(ECO13_SYNTH_NETLIST) --edits eco13/edits.txt $(addprefix --lib ,$(LIBERTY)) \
	  --ignore "port:scan_out*" --ignore "spare_*" --report $(ECO13_REPORTS)/eco13_0_check.rpt \
	  2>&1 | tee $(ECO13_LOGS)/eco13_0_check.log'
	touch $@

# Time the edits before routing, with wires estimated from placement in both layouts; then move the pins, trim the
# nets that only lose some, and list the nets to route again
$(eval $(call eco13_stage,connect,$(ECO13_STAMPS)/check.done eco13/connect_def.py eco13/edits.py eco13/timing.tcl,\
  $(ECO13_START_DEF) $(ECO13_START_ODB)))
$(ECO13_STAMPS)/connect.done: $(ECO13_STAMPS)/connect.sum
	$(call eco13_session,eco13/timing.tcl,eco13_1_plan_before,$(ECO13_PLAN_BEFORE))
	$(call eco13_session,eco13/timing.tcl,eco13_1_plan_after,$(ECO13_PLAN_AFTER))
	bash -o pipefail -c '. $(ECO13_VARS); $(PIN) $(PYTHON) eco13/connect_def.py $(ECO13_START_DEF) \
	  --edits eco13/edits.txt $$(for lef in $$SC_LEF $$ADDITIONAL_LEFS; do echo --lef $$lef; done) \
	  --reroute-layers $(ECO13_REROUTE_LAYERS) --out $(ECO13_RESULTS)/eco13_1_connect.def \
	  --rerouted $(ECO13_RESULTS)/eco13_1_rerouted.txt --trimmed $(ECO13_RESULTS)/eco13_1_trimmed.txt \
	  2>&1 | tee $(ECO13_LOGS)/eco13_1_connect.log'
	touch $@

# Route the patched nets with every other wire held, and splice their wiring into the edited layout
$(eval $(call eco13_stage,route,$(ECO13_STAMPS)/connect.done eco13/route.tcl eco13/splice_def.py,\
  $(ECO13_RESULTS)/eco13_1_connect.def $(ECO13_RESULTS)/eco13_1_rerouted.txt))
$(ECO13_STAMPS)/route.done: $(ECO13_STAMPS)/route.sum
	$(call eco13_session,eco13/route.tcl,eco13_2_route,ECO13_CONNECT_DEF=$(ECO13_RESULTS)/eco13_1_connect.def \
	  ECO13_REROUTED=$(ECO13_RESULTS)/eco13_1_rerouted.txt ECO13_REPORTS=$(ECO13_REPORTS) \
	  ECO13_ROUTED_DEF=$(ECO13_RESULTS)/eco13_2_scratch.def ECO13_BOTTOM_LAYER=$(ECO13_BOTTOM_LAYER) \
	  ECO13_TOP_LAYER=$(ECO13_TOP_LAYER))
	$(PYTHON) eco13/splice_def.py $(ECO13_RESULTS)/eco13_1_connect.def --routed $(ECO13_RESULTS)/eco13_2_scratch.def \
	  --nets $(ECO13_RESULTS)/eco13_1_rerouted.txt --out $(ECO13_RESULTS)/eco13_2_route.def
	touch $@

# Database, final report and GDS of the grade's flow, and the layout's outputs
ECO13_OUTPUTS = $(ECO13_HOME)/lic_engine.final
ECO13_READY = $(ECO13_STAMPS)/final.done
$(eval $(call eco13_stage,final,$(ECO13_STAMPS)/route.done eco13/load.tcl grade/layout/config.mk,\
  $(ECO13_RESULTS)/eco13_2_route.def $(ECO13_START_SDC)))
$(ECO13_STAMPS)/final.done: $(ECO13_STAMPS)/final.sum
	$(call eco13_session,eco13/load.tcl,eco13_3_load,ECO13_DEF=$(ECO13_RESULTS)/eco13_2_route.def \
	  ECO13_ODB=$(ECO13_RESULTS)/6_1_fill.odb)
	cp $(ECO13_START_SDC) $(ECO13_RESULTS)/5_route.sdc
	$(ECO13_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO13_RESULTS)/6_final.def $(ECO13_OUTPUTS).def
	cp $(ECO13_RESULTS)/6_final.gds $(ECO13_OUTPUTS).gds
	cp $(ECO13_RESULTS)/6_final.odb $(ECO13_OUTPUTS).odb
	cp $(ECO13_RESULTS)/6_final.v $(ECO13_OUTPUTS).v
	cp $(ECO13_RESULTS)/6_final.spef $(ECO13_OUTPUTS).spef
	cp $(ECO13_RESULTS)/6_final.sdc $(ECO13_OUTPUTS).sdc
	cp $(abspath $(GRADE_LAYOUT))/scan_chains.final.txt $(ECO13_HOME)/scan_chains.final.txt
	touch $@

# Routed timing of both layouts against the sign-off's limits, which stops on a miss
$(eval $(call eco13_stage,timing,$(ECO13_STAMPS)/final.done eco13/timing.tcl eco13/eco_log.py,\
  $(ECO13_OUTPUTS).odb $(ECO13_OUTPUTS).spef))
$(ECO13_STAMPS)/timing.done: $(ECO13_STAMPS)/timing.sum
	$(call eco13_session,eco13/timing.tcl,eco13_4_timing_before,$(ECO13_TIMING_BEFORE))
	$(call eco13_session,eco13/timing.tcl,eco13_4_timing_after,$(ECO13_TIMING_AFTER))
	$(PYTHON) eco13/eco_log.py --reports $(ECO13_REPORTS) --results $(ECO13_RESULTS) --out $(ECO13_HOME)/eco13.log
	touch $@
