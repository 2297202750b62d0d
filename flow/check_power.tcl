# Static IR drop

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supply 0.63
set limit_pct 3.0

# Give M8 and M9 their resistance
source $::env(PRE_FINAL_REPORT_TCL)

# Take the specification's power for each macro
set macro_power {fakeram7_2048x39 2.5e-3 fakeregfile_64x64 1.2e-3 fakeregfile_128x64 1.2e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}

# Feed each rail at bumps on its own square grid, the VSS grid offset by half
# a pitch from the VDD grid, inside the L
lassign $::env(CORE_AREA) x0 y0 x1 - - notch_y notch_x - - y1
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)
foreach net {VDD VSS} shift {0.25 0.75} volts [list $supply 0.0] {
  set channel [open $::env(REPORTS_DIR)/3_8_bumps_$net.csv w]
  for {set x [expr {$x0 + $shift * $pitch}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $shift * $pitch}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      if {$x < $notch_x || $y < $notch_y} {
        puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $y $size $volts]
      }
    }
  }
  close $channel
}

# Solve each rail and hold its worst drop to the limit
set failures 0
foreach net {VDD VSS} {
  set voltages $::env(REPORTS_DIR)/3_8_ir_$net.csv
  analyze_power_grid -net $net -corner slow -vsrc $::env(REPORTS_DIR)/3_8_bumps_$net.csv \
    -voltage_file $voltages
  set channel [open $voltages]
  gets $channel
  set worst 0.0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $channel
  set pct [expr {100 * $worst / $supply}]
  set summary [format "%s: worst static drop %.2f mV, %.2f%% of %.2f V, limit %.1f%%" \
    $net [expr {1000 * $worst}] $pct $supply $limit_pct]
  if {$pct <= $limit_pct} {
    puts "ok   $summary"
  } else {
    puts "FAIL $summary"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
