# Static IR drop of the grade at placement

# Scale the macros' workload power by the clock, 888.8 ps to 800 ps, as the grade's limits do
rename set_pdnsim_inst_power set_pdnsim_inst_power_at_888
proc set_pdnsim_inst_power {args} {
  set index [expr {[lsearch -exact $args -power] + 1}]
  lset args $index [expr {[lindex $args $index] * 888.8 / 800.0}]
  utl::info FLW 341 "Macro [lindex $args [expr {[lsearch -exact $args -inst] + 1}]]: [lindex $args $index] W at 800 ps."
  set_pdnsim_inst_power_at_888 {*}$args
}

# Solve both rails with release 1.0's placed check
source $::env(GRADE_FLOW_SCRIPTS)/check_power.tcl
