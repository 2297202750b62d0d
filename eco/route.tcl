# Incremental routing of the patch and the spares

source $::env(ECO_SCRIPTS)/load.tcl
eco_load $::env(RESULTS_DIR)/eco_3_spares.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Collect the nets whose pins changed: those of the cone patch and the spares' ties
set names {}
set channel [open $::env(ECO_TOUCHED)]
while {[gets $channel line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend names $line
  }
}
close $channel
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    lappend names [$net getName]
  }
}

# Route them again from scratch: new guides, then their old wires go
global_route -start_incremental
set rerouted 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 430 "Net $name of the patch is not in the design."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
utl::info FLW 431 "Rerouting $rerouted nets of the patch and the spares."

# Route in detail and cure antennas
set drc_report $::env(REPORTS_DIR)/eco_4_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_4_antenna.rpt]
if {$antennas > 0} {
  utl::info FLW 432 "Repairing $antennas antenna violations."
  repair_antennas
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_4_antenna.rpt]
}

# Stop on any violation that routing left
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
utl::info FLW 433 "Routing left $violations violations and $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 434 "The patch does not route clean; see $drc_report."
}

# List the rerouted nets for the ECO log
set report [open $::env(REPORTS_DIR)/eco_4_route.rpt w]
puts $report "Nets rerouted: $rerouted"
foreach name [lsort -unique $names] {
  puts $report "  $name"
}
puts $report "Routing violations: $violations"
puts $report "Antenna violations: $antennas"
close $report

eco_save eco_4_route
