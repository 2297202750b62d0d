# Routed timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Extract the routed wires and time both corners on them
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
extract_routed 5_4_eco_before

# Stop here when the routed design keeps its margins
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  utl::info FLW 350 [format "Setup slack %.1f and hold slack %.1f keep their margins, nothing to repair." \
    $setup_slack $hold_slack]
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}
utl::info FLW 351 [format "Setup slack %.1f, hold slack %.1f: repairing to %.1f and %.1f." \
  $setup_slack $hold_slack $setup_margin $hold_margin]

# Repair on the extracted wires, then legalize and route what changed
remove_fillers
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed 5_4_eco_after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
