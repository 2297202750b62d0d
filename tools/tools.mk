# Tools of the lic_engine flow

BUILD ?= build
DESIGN_JSON ?= design.json

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PYTHON ?= python3

# Threads, pinned to a fixed set of cores
THREADS ?= 8
CPUS ?= 0-7
PIN ?= taskset -c $(CPUS)

# Libraries of the slow corner, every Vt flavour, macros last
ASAP7_NLDM ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_GROUPS := INVBUF SIMPLE AO OA SEQ
LIBERTY := $(foreach flavour,RVT LVT SLVT,$(foreach group,$(LIBERTY_GROUPS),$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
LIBERTY += $(foreach macro,fakeram7_2048x39 fakeregfile_64x64 fakeregfile_128x64,$(ASAP7_NLDM)/$(macro).lib)

# Sources from design.json
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1) 2>/dev/null)
TOP ?= $(call design_field,top)
RTL_FILES ?= $(call design_field,files)
RTL_INCLUDES ?= $(call design_field,inc)

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/lic_engine.func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES) $(DESIGN_JSON)
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	bash -o pipefail -c '$(PIN) $(SYNTH) tools/synth.tcl -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(THREADS) -top $(TOP) \
	    $(addprefix -lib ,$(LIBERTY)) $(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log'
	@grep -h '\[FLOW-04' $(SYNTH_DIR)/synth.log | tee -a $(SYNTH_DIR)/$(TOP).summary.txt

# Equivalence of a netlist with the RTL: the synthesized one by default, or a scan-stitched one from the layout
# flow with EQUIV_SCAN=1, which is proved against the synthesized netlist after that one is proved against the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_NAME ?= $(if $(EQUIV_SCAN),layout,synth)
EQUIV_WALL ?= 3600

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(PIN) $(PYTHON) tools/eqcheck/prove.py --design $(DESIGN_JSON) --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) \
	    --work $(BUILD)/eqcheck/$(EQUIV_NAME) $(addprefix --lib ,$(LIBERTY)) $(if $(EQUIV_SCAN),--scan --via $(SYNTH_NETLIST)) \
	    --threads $(THREADS) --wall $(EQUIV_WALL) --synth $(SYNTH) --equiv $(EQUIV)

# Fail early when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for command in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(PYTHON) verilator openroad signoff; do \
	  command -v $$command > /dev/null || { echo "tools-check: $$command is not installed"; exit 1; }; \
	done
	@echo "tools-check: every tool of the flow is installed"

# Simulation from a file list and a top, for the project's own checks
sim_four_state = $(SIM) sim --no-assert -f $(1) --top $(2)
sim_zero_start = $(SIM) sim --x-initial 0 -f $(1) --top $(2)
sim_gates = $(SIM) sim -nospecify -f $(1) --top $(2)
