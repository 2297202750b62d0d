# Placement of the patch cells

source $::env(ECO_SCRIPTS)/load.tcl
read_db $::env(RESULTS_DIR)/eco_1_cone.odb
set block [ord::get_db_block]

# Take the fillers out, so that the new cells find free sites
remove_fillers

# Legalize the new cells with every start cell locked
set start {}
set new {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]]} {
    lappend new $inst [$inst getLocation]
  } else {
    lappend start $inst
  }
}
set locked [eco_lock $start]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Report how far each new cell moved from its start place
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_2_place.rpt w]
puts $report [format "%-12s %-24s %10s %10s %8s" cell master x_um y_um moved_um]
set largest 0.0
foreach {inst place} $new {
  lassign $place x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {double(abs($x - $x0) + abs($y - $y0)) / $units}]
  set largest [expr {max($largest, $moved)}]
  puts $report [format "%-12s %-24s %10.3f %10.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $moved]
}
close $report
utl::info FLW 410 [format "Placed %d new cells with %d start cells locked; the largest move was %.2f um." \
  [expr {[llength $new] / 2}] [llength $locked] $largest]

eco_save eco_2_place
