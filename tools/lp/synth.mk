# Synthesis of release 1.4

LP_SYNTH_SCRIPT = tools/lp/synth.tcl
LP_SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_NETLIST = $(LP_SYNTH_NETLIST)

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_NETLIST)

$(LP_SYNTH_NETLIST): $(LP_SYNTH_SCRIPT) $(SYNTH_SDC) $(RTL_FILES) $(DESIGN_JSON)
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	bash -o pipefail -c '$(PIN) $(SYNTH) $(LP_SYNTH_SCRIPT) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -threads $(THREADS) \
	    -top $(TOP) $(addprefix -lib ,$(LIBERTY)) $(addprefix -I ,$(RTL_INCLUDES)) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log'
	@grep -h '\[FLOW-04' $(SYNTH_DIR)/synth.log | tee -a $(SYNTH_DIR)/$(TOP).summary.txt
