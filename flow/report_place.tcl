# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Report utilization over the L
lassign $::env(CORE_AREA) x0 y0 x1 - - notch_y notch_x - - y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "L area %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Report setup and hold slack, and the worst paths at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1

# Estimate congestion by a global route
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_7_congestion.rpt -verbose
