# Macro clock latency against the neighbouring registers

read_db $::env(REPORT_ODB)
foreach library $::env(REPORT_LIB_FILES) {
  read_liberty $library
}
# Read the constraints without their driving cells, which name the slow library and stop the fast session
set sdc_in [open $::env(REPORT_SDC)]
set sdc_copy "[file rootname $::env(REPORT_FILE)].sdc"
set sdc_out [open $sdc_copy w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Take the routed parasitics, or the placement's estimate before routing
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set corner $::env(REPORT_CORNER)
set neighbours 8

# Collect the registers' clock pins with their places
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y [$inst getName]]
  }
}
if {[llength $registers] < $neighbours} {
  utl::error FLW 396 "Too few registers to compare the macro clocks with."
}

# Compare each macro clock pin with the registers nearest to it
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-44s %-34s %9s %9s %9s %9s" pin driver latency_ps nearby_ps min_ps max_ps]
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set latency [get_property [get_pins $pin_name] arrival_max_rise]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set ranked [lsort -integer -index 0 [lmap register $registers {
      list [expr {abs([lindex $register 0] - $pin_x) + abs([lindex $register 1] - $pin_y)}] [lindex $register 2]
    }]]
    set arrivals [lmap entry [lrange $ranked 0 [expr {$neighbours - 1}]] {
      get_property [get_pins "[lindex $entry 1]/CLK"] arrival_max_rise
    }]
    set arrivals [lmap arrival $arrivals {expr {double($arrival)}}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-44s %-34s %9.1f %9.1f %9.1f %9.1f" $pin_name $driver $latency $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    incr pins
  }
}
close $report
puts "macro clocks: $pins macro clock pins at the $corner corner against their $neighbours nearest registers, in $::env(REPORT_FILE)"
if {$pins == 0} {
  utl::error FLW 397 "No macro clock pin was found."
}
