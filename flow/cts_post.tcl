# Clock tree completion

set block [ord::get_db_block]

# Return the net at the top of the buffers above a net
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {![dict exists $clock_roots $name]} {
    set root $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set root [clock_root [[[$iterm getInst] findITerm A] getNet]]
      }
    }
    dict set clock_roots $name $root
  }
  return [dict get $clock_roots $name]
}

# Hang each macro's clock pins on a buffer beside the macro, fed from the net
# that feeds the leaf buffer of the nearest register on the same clock. The
# macro is then clocked at the latency of its neighbouring registers.
global macro_clock_pins clock_roots
set clock_roots [dict create]
set macro_buffers [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf ""
    foreach driver [$clock_net getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf [$driver getInst]
      }
    }
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]
        || [[clock_root $clock_net] getName] ne $root_name} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [list $leaf [[$leaf findITerm A] getNet]]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 341 "No register tree found for [$macro getName]/[[$iterm getMTerm] getName]."
  }
  lassign $nearest leaf feed
  if {![dict exists $macro_buffers [$macro getName]]} {
    set buffer [odb::dbInst_create $block [$leaf getMaster] "[$macro getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$macro getName]_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$macro getName] $net
    utl::info FLW 342 "[$macro getName] clocked from [$feed getName] beside leaf [$leaf getName]."
  }
  $iterm connect [dict get $macro_buffers [$macro getName]]
}
detailed_placement

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
