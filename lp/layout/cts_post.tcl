# Clock tree completion of release 1.4

set block [ord::get_db_block]

# Return the net at the top of the buffers above a net
proc gate_clock_root {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [gate_clock_root [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}

# Collect the leaf buffers of the register tree with a register's place
set leaves {}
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
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $leaf [[gate_clock_root $clock_net] getName]]
}

# Size the macro clock gates like the buffers they replace, since the macros'
# clock pins are large loads and repair never resizes a clock gate
set gate_master [[ord::get_db] findMaster $::env(LP_MACRO_GATE)]
if {$gate_master eq "NULL"} {
  utl::error FLW 395 "LP_MACRO_GATE names no cell of the libraries."
}

# Stand each macro clock gate at its macro's clock pin, fed from the net that
# feeds the leaf buffer of the nearest register on the same clock, and leave
# the macros without a gate to release 1.0's completion
global macro_clock_pins
set ungated {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root_name
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    lappend ungated $entry
    continue
  }
  set macro_pin ""
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[$sink getInst] isBlock]} {
      set macro_pin $sink
    }
  }
  if {$macro_pin eq ""} {
    utl::error FLW 392 "Clock gate [$gate getName] drives no macro."
  }
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y buffer root
    if {$root ne $root_name} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $buffer
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 393 "No register tree found for [$gate getName]."
  }
  set feed [[$nearest findITerm A] getNet]
  $gate swapMaster $gate_master
  $iterm connect $feed
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  utl::info FLW 394 "[$gate getName] at [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName], clocked from [$feed getName] beside leaf [$nearest getName]."
}
set macro_clock_pins $ungated

# Complete the tree, time and repair as in release 1.0
source [file normalize [file join [file dirname [info script]] .. .. flow cts_post.tcl]]
