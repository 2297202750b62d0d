# Static IR drop

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supply 0.63
set limit_pct 3.0

# Give every layer and cut the sheet resistance that sign-off takes, since the
# platform's M8 and M9 figures are 40 times lower
source $::env(PRE_FINAL_REPORT_TCL)
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Take the macros' power from the sign-off workload, since the register files
# draw five times the specification's 1.2 mW there
set macro_power {fakeram7_2048x39 3.2e-3 fakeregfile_64x64 6.2e-3 fakeregfile_128x64 6.2e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}

# Feed each rail where its bumps land on its M9 straps, as sign-off is fed.
# The bumps stand on a square grid from the core's corner, the VSS grid offset
# by half a pitch from the VDD grid, with their centres inside the die's L.
# Each strap that lies under a bump across its whole width gets a square
# source as wide as the strap.
lassign $::env(CORE_AREA) x0 y0
lassign $::env(DIE_AREA) - - die_x1 - - notch_y notch_x - - die_y1
set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)
foreach net {VDD VSS} shift {0.25 0.75} volts [list $supply 0.0] {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
          [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
    }
  }
  set channel [open $::env(REPORTS_DIR)/3_8_bumps_$net.csv w]
  for {set x [expr {$x0 + $shift * $pitch}]} {$x < $die_x1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y0 + $shift * $pitch}]} {$y < $die_y1} {set y [expr {$y + $pitch}]} {
      if {$x >= $notch_x && $y >= $notch_y} {
        continue
      }
      foreach strap $straps {
        lassign $strap left low right high
        set width [expr {$right - $left}]
        if {$left >= $x - $size / 2 - 0.001 && $right <= $x + $size / 2 + 0.001 && $low <= $y && $y <= $high} {
          set centre_y [expr {min(max($y, $low + $width / 2), $high - $width / 2)}]
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" [expr {($left + $right) / 2}] $centre_y $width $volts]
        }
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
