# Stage report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
puts "Stage report of $::env(STAGE_ODB)"

# Time on the stage's wires: global routes, or extracted parasitics at each corner
if {$::env(STAGE_PARASITICS) eq "extracted"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
  }
} else {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

# Count cells and area over the L
lassign $::env(CORE_AREA) x0 y0 x1 - - notch_y notch_x - - y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $notch_x) * ($y1 - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavors [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
}
puts [format "cells %d, cell area %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set slvt [expr {100.0 * [dict get $flavors SL] / $cells}]
puts [format "flavors: RVT %d, LVT %d, SLVT %d (%.1f%%, limit 32%%)" \
  [dict get $flavors R] [dict get $flavors L] [dict get $flavors SL] $slvt]
if {$slvt > 32.0} {
  puts "FAIL SLVT share over 32%"
  incr failures
}

# Report slack, worst over both corners, then the worst ends at each
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner slow -fields {fanout capacitance slew} -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1

# Fail on the overflow that global routing left, which its last congestion
# report lists. The router writes that report only when gcells stay over
# capacity, so a missing report means none.
if {[info exists ::env(STAGE_CONGESTION)]} {
  if {[file exists $::env(STAGE_CONGESTION)]} {
    set channel [open $::env(STAGE_CONGESTION)]
    set overflow [regexp -all -line {^violation type} [read $channel]]
    close $channel
  } else {
    set overflow 0
  }
  if {$overflow > 0} {
    puts "FAIL global routing left $overflow gcells over capacity, listed in $::env(STAGE_CONGESTION)"
    incr failures
  } else {
    puts "ok   global routing left no gcell over capacity"
  }
}

# Count the sinks of the select and advance registers and their copies
# through buffers and inverters
proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [sink_count [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}
set patterns {*advance_q* *fresh_q* *.s[0-9][0-9]_stripe* *slot_q* *next_stripe_q* *read_odd_q*}
set registers 0
set largest 0
set over {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set count [expr {$net eq "NULL" ? 0 : [sink_count $net]}]
  incr registers
  set largest [expr {max($largest, $count)}]
  if {$count > 32} {
    lappend over "$name $count"
  }
}
puts "select and advance registers: $registers, most sinks $largest, limit 32"
foreach item $over {
  puts "FAIL $item sinks"
  incr failures
}

# Check that each register copy loads the same data and clock as its
# original. Repair may have copied the gates in front of them, so two nets
# count as equal when they come from the same pin in the same polarity,
# through buffers and inverters, or from copies of one gate whose inputs are
# equal in turn. Inputs that differ only by number (A1, A2), and all inputs
# of a plain AND, OR or XOR, may be swapped.
proc source_of {net inverted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [source_of [$input getNet] [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
        }
      }
    }
    return [list $iterm $inverted]
  }
  foreach bterm [$net getBTerms] {
    return [list port:[$bterm getName] $inverted]
  }
  return [list net:[$net getName] $inverted]
}

proc gate_function {inst} {
  return [regsub {x[0-9p]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
}

proc inputs_by_group {inst} {
  set symmetric [regexp {^(N?AND|N?OR|XN?OR)[0-9]} [gate_function $inst]]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set group [expr {$symmetric ? "all" : [regsub {[0-9]+$} [[$iterm getMTerm] getName] ""]}]
      dict lappend groups $group [$iterm getNet]
    }
  }
  return $groups
}

proc same_signal {net_a net_b depth} {
  lassign [source_of $net_a 0] source_a inverted_a
  lassign [source_of $net_b 0] source_b inverted_b
  if {$inverted_a != $inverted_b} {
    return 0
  }
  if {$source_a eq $source_b} {
    return 1
  }
  if {$depth == 0 || [string match *:* $source_a] || [string match *:* $source_b]} {
    return 0
  }
  set gate_a [$source_a getInst]
  set gate_b [$source_b getInst]
  if {[gate_function $gate_a] ne [gate_function $gate_b]
      || [[$source_a getMTerm] getName] ne [[$source_b getMTerm] getName]} {
    return 0
  }
  set inputs_b [inputs_by_group $gate_b]
  dict for {group nets_a} [inputs_by_group $gate_a] {
    if {![dict exists $inputs_b $group]} {
      return 0
    }
    set nets_b [dict get $inputs_b $group]
    foreach net $nets_a {
      set match -1
      for {set index 0} {$index < [llength $nets_b]} {incr index} {
        if {[same_signal $net [lindex $nets_b $index] [expr {$depth - 1}]]} {
          set match $index
          break
        }
      }
      if {$match < 0} {
        return 0
      }
      set nets_b [lreplace $nets_b $match $match]
    }
    if {[llength $nets_b] > 0} {
      return 0
    }
  }
  return 1
}

set copies 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]
      || ![regexp {^(.*)_copy[0-9]+(\$.*)$} [$inst getName] -> stem suffix]} {
    continue
  }
  incr copies
  set original [$block findInst $stem$suffix]
  if {$original eq "NULL"} {
    puts "FAIL [$inst getName] has no original"
    incr failures
    continue
  }
  foreach pin {D CLK} {
    if {![same_signal [[$inst findITerm $pin] getNet] [[$original findITerm $pin] getNet] 2]} {
      puts "FAIL [$inst getName]/$pin takes another signal than its original's"
      incr failures
    }
  }
}
puts "register copies: $copies checked against their originals"

# Measure the scan enable tree
proc enable_tree {net depth} {
  global enable_repeaters enable_pins enable_depth
  set enable_depth [expr {max($enable_depth, $depth)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      incr enable_repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          enable_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      incr enable_pins
    }
  }
}
global enable_repeaters enable_pins enable_depth
set enable_repeaters 0
set enable_pins 0
set enable_depth 0
enable_tree [[$block findBTerm scan_en] getNet] 0
puts "scan_en: $enable_repeaters buffers, $enable_pins enable pins, $enable_depth levels"

# Trace each scan chain from its input through buffers and inverter pairs
# and compare it with the chain file. Each item reached is a flop or an
# output port with the count of inverters passed.
proc scan_next {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_next [$output getNet] [expr {$inverted + [regexp {^(CK)?INV} $master]}]]
        }
      }
    }
  }
  return $found
}
set expected [dict create]
set channel [open $::env(STAGE_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position clock name]} {
    dict lappend expected $chain $name
  }
}
close $channel
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set k 0} {$k < 8} {incr k} {
  set order {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set end ""
  set odd_links 0
  while {$net ne "NULL" && [llength $order] <= $scan_flops} {
    set reached [scan_next $net 0]
    if {[llength $reached] != 1} {
      puts "chain $k forks or stops after [llength $order] flops at [$net getName]: [lmap item $reached {
        expr {[string match scan_out* [lindex $item 0]] ? [lindex $item 0] : [[lindex $item 0] getName]}}]"
      break
    }
    lassign [lindex $reached 0] item inverted
    incr odd_links [expr {$inverted % 2}]
    if {[string match scan_out* $item]} {
      set end $item
      break
    }
    lappend order [$item getName]
    set net [[$item findITerm QN] getNet]
  }
  if {$odd_links > 0} {
    puts "FAIL chain $k: $odd_links links pass an odd number of inverters"
    incr failures
  }
  incr stitched [llength $order]
  if {$end eq "scan_out\[$k\]" && $order eq [dict get $expected $k]} {
    puts "chain $k: [llength $order] flops as listed"
  } else {
    puts "FAIL chain $k: [llength $order] flops traced to '$end', differs from $::env(STAGE_CHAINS)"
    incr failures
  }
}
if {$stitched != $scan_flops} {
  puts "FAIL $stitched of $scan_flops scan flops are in the chains"
  incr failures
}

if {$failures > 0} {
  puts "Stage report: $failures failures"
  exit 1
}
puts "Stage report: checks passed"
