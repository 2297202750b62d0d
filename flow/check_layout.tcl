# Placed layout checks

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

# Read the constraints and record every query that finds nothing
puts "Checking constraints in $::env(SDC_FILE)"
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [::sdc_@ {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query $::unmatched {
  puts "FAIL constraint matches nothing: $query"
  incr failures
}

# Check that every endpoint is timed
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_6_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $report
set text [read [set channel [open $report]]]
close $channel
if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
  puts "FAIL $count unconstrained endpoints, listed in $report"
  incr failures
}
if {[regexp {There (?:are|is) ([0-9]+) unclocked register} $text -> count]} {
  puts "FAIL $count unclocked registers, listed in $report"
  incr failures
}

# Check that every macro is fixed, on the grid, inside the L and apart
puts "Checking macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [lmap value $::env(CORE_AREA) {expr {round($value * $units)}}] \
  core_x0 core_y0 core_x1 - - notch_y notch_x - - core_y1
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {$x % $grid || $y % $grid || ($x - $core_x0) % $site_width || ($y - $core_y0) % $row_height} {
    puts "FAIL macro $name at $x $y is off the placement grid"
    incr failures
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    puts "FAIL macro $name lies outside the core"
    incr failures
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {[string compare $name [$other getName]] < 0 && $overlap_x > 0 && $overlap_y > 0} {
      puts "FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on a supply net, and each grid is whole
puts "Checking supplies"
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL $open_pins supply pins unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_6_grid_$net.rpt} message]} {
    puts "FAIL grid $net: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "Layout checks: $failures failures"
  exit 1
}
puts "Layout checks: all passed"
