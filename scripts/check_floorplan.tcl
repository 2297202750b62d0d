# Floorplan and scan check

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def_file $::env(DEF_FILE)
read_def $def_file
puts "Checking $def_file against flow/config.mk"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {$value / double($::units)}]
}

proc dbu {value} {
  return [expr {round($value * $::units)}]
}

lassign [lmap value $::env(DIE_AREA) {dbu $value}] die_x0 die_y0 die_x1 - - die_yn die_xn - - die_y1
lassign [lmap value $::env(CORE_AREA) {dbu $value}] core_x0 core_y0 core_x1 - - core_yn core_xn - - core_y1

# Outline
set text [read [set channel [open $def_file]]]
close $channel
set found {}
if {[regexp {DIEAREA([^;]*);} $text -> points]} {
  set found [lsort [lmap {x y} [regexp -all -inline {[-0-9]+} $points] {list $x $y}]]
}
set expected [lsort [lmap {x y} $::env(DIE_AREA) {list [dbu $x] [dbu $y]}]]
if {$found eq $expected} {
  pass "die is the L of the settings: $::env(DIE_AREA)"
} else {
  fail "die $found differs from the settings' L $expected"
}
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set aspect [expr {double($height) / $width}]
set notch_width [expr {double($core_x1 - $core_xn) / $width}]
set notch_height [expr {double($core_y1 - $core_yn) / $height}]
set outline [format "core box %.2f x %.2f um, height over width %.3f, notch %.1f%% of the width and %.1f%% of the height" \
  [um $width] [um $height] $aspect [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
if {$aspect > 1.4 && $aspect < 1.6 && abs($notch_width - 0.3) < 0.01 && abs($notch_height - 0.2) < 0.01} {
  pass $outline
} else {
  fail $outline
}

# Utilization over the L
set l_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]
  - [um [expr {$core_x1 - $core_xn}]] * [um [expr {$core_y1 - $core_yn}]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    lappend cells $inst
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set target $::env(TARGET_UTILIZATION)

# Hold the frozen outline to the target. Rounding the box and the notch to
# whole sites and rows moves the L by at most 36 um2 (0.1%), so the frozen
# netlist's share may differ from the target by 0.1 points at most.
set frozen_cells $::env(FROZEN_CELL_AREA)
set frozen_macros $::env(FROZEN_MACRO_AREA)
if {abs($macro_area - $frozen_macros) < 0.5} {
  pass [format "macro area %.1f um2 is the frozen netlist's %.1f um2" $macro_area $frozen_macros]
} else {
  fail [format "macro area %.1f um2 differs from the frozen netlist's %.1f um2" $macro_area $frozen_macros]
}
set frozen [expr {100 * ($frozen_cells + $frozen_macros) / $l_area}]
set summary [format "frozen outline: %.2f%% over the L of %.0f um2 (cells %.1f um2, macros %.1f um2, target %s%% +/- 0.1)" \
  $frozen $l_area $frozen_cells $frozen_macros $target]
if {abs($frozen - $target) <= 0.1} {
  pass $summary
} else {
  fail $summary
}

# Bound the placed design's share. Scan flops, taps and repair buffers add a
# few points to the frozen netlist's.
set utilization [expr {100 * ($cell_area + $macro_area) / $l_area}]
set summary [format "placed: %.1f%% over the L (cells %.0f um2, macros %.0f um2, at most %d%%)" \
  $utilization $cell_area $macro_area [expr {$target + 12}]]
if {$utilization >= $target - 1 && $utilization <= $target + 12} {
  pass $summary
} else {
  fail $summary
}

# Notch
set in_notch 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $core_xn && [$box yMax] > $core_yn} {
    incr in_notch
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $core_xn && [$box yMax] > $core_yn} {
    incr in_notch
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] > $die_xn && [$shape yMax] > $die_yn} {
        incr in_notch
      }
    }
  }
}
if {$in_notch == 0} {
  pass "no cell, row or grid wire in the notch"
} else {
  fail "$in_notch cells, rows or grid wires in the notch"
}

# Keep-outs round the macros
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      if {$intruders < 10} {
        puts "  [$inst getName] inside the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $::env(MACRO_ROWS_HALO_X) um of a macro"
} else {
  fail "$intruders cells in the keep-outs of macros"
}

# Pin sides
set tall_top $core_y0
foreach macro $macros {
  if {[string match *line_buffer* [$macro getName]]} {
    set tall_top [expr {max($tall_top, [[$macro getBBox] yMax])}]
  }
}
set misplaced 0
set notch_edges {}
# A pin on the notch's edges may stop up to two tracks short of the edge
set notch_setback [dbu 0.096]
set top_layer [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts "  $name has no pin"
    incr misplaced
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set side other
  if {[$box xMin] == $die_x0} {
    set side west
  } elseif {[$box yMin] == $die_y0} {
    set side south
  } elseif {$die_xn - [$box xMax] >= 0 && $die_xn - [$box xMax] <= $notch_setback && [$box yMin] >= $die_yn} {
    set side notch_west
  } elseif {$die_yn - [$box yMax] >= 0 && $die_yn - [$box yMax] <= $notch_setback && [$box xMin] >= $die_xn} {
    set side notch_south
  } elseif {[$box xMax] == $die_x1} {
    set side east
  } elseif {[$box yMax] == $die_y1} {
    set side north
  }
  if {[string match s_axis_* $name]} {
    set good [expr {$side eq "west" && [$box yMin] > $tall_top}]
  } elseif {[string match m_axis_* $name]} {
    set good [expr {$side in {notch_west notch_south}}]
    dict incr notch_edges $side
  } elseif {[regexp {^(apb_|scan_|core_clk$|core_rst_n$)} $name]} {
    set good [expr {$side eq "south"}]
  } else {
    set good 0
  }
  if {[$layer getRoutingLevel] > $top_layer} {
    puts "  $name is on [$layer getName]"
    set good 0
  }
  if {!$good} {
    puts "  $name on the $side side at [um [$box xMin]] [um [$box yMin]]"
    incr misplaced
  }
}
if {$misplaced == 0 && [dict size $notch_edges] == 2} {
  set shares [lmap {edge count} $notch_edges {format "%d on %s" $count $edge}]
  pass "$signal_pins signal pins on their sides, compressed stream [join $shares {, }]"
} else {
  fail "$misplaced pins off their sides, compressed stream on [dict keys $notch_edges]"
}

# Macro orientation and position. A macro's pins face the side where its
# clock pin lies, since all its pins are on one edge.
proc pin_side {macro} {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
    }
  }
  return none
}

# Return the free distance in front of a macro's pins, to the next macro or the core edge
proc pin_room {macro side} {
  set box [$macro getBBox]
  set room [expr {$side eq "west" ? [$box xMin] - $::core_x0 : $::core_x1 - [$box xMax]}]
  if {$side eq "east" && [$box yMax] > $::core_yn} {
    set room [expr {$::core_xn - [$box xMax]}]
  }
  foreach other $::macros {
    set obox [$other getBBox]
    if {$other eq $macro || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set room [expr {min($room, [$box xMin] - [$obox xMax])}]
    } elseif {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set room [expr {min($room, [$obox xMin] - [$box xMax])}]
    }
  }
  return $room
}

set channel [dbu $::env(MACRO_CHANNEL)]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set side [pin_side $macro]
  set room [pin_room $macro $side]
  set where [format "%s %s at %.3f %.3f, pins %s, %.2f um in front of them" \
    $name [$macro getOrient] [um [$box xMin]] [um [$box yMin]] $side [um $room]]
  switch -glob -- $name {
    *line_buffer* {
      set good [expr {[$macro getOrient] eq "MY" && $side eq "east" && [$box yMin] == $core_y0
        && [$box xMax] < ($core_x0 + $core_x1) / 2}]
    }
    *bias* {
      set good [expr {[$macro getOrient] eq "R0" && $side eq "west" && [$box yMax] <= $core_yn
        && [$box xMin] > ($core_x0 + $core_x1) / 2}]
    }
    default {
      set dx [expr {max(0, [$box xMin] - $core_xn, $core_xn - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $core_yn, $core_yn - [$box yMax])}]
      set good [expr {[string match fakeregfile* [[$macro getMaster] getName]]
        && hypot($dx, $dy) < 4 * $channel && ([$box xMax] <= $core_xn || [$box yMax] <= $core_yn)}]
    }
  }
  if {$room < $channel - $site} {
    set good 0
  }
  if {$good} {
    pass $where
  } else {
    fail $where
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, expected 9"
}
foreach flush {*line_buffer* *bias*} {
  set touching 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[string match $flush [$macro getName]]
        && ([$box xMin] == $core_x0 || $core_x1 - [$box xMax] < $site)} {
      incr touching
    }
  }
  if {$touching == 1} {
    pass "one macro of [string trim $flush *] flush with the core edge"
  } else {
    fail "$touching macros of [string trim $flush *] flush with the core edge"
  }
}

# Scan chains
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the port that drives a net through repeaters and clock gates
set port_of [dict create]
proc source_port {start} {
  if {[dict exists $::port_of $start]} {
    return [dict get $::port_of $start]
  }
  set port ""
  set net $start
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $port eq ""} {incr depth} {
    set next "NULL"
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set next [[$inst findITerm A] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm CLK] getNet]
      }
    }
    set net $next
  }
  dict set ::port_of $start $port
  return $port
}

# Return the scan inputs and scan outputs that a net reaches through repeaters
proc scan_loads {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached $inst
      } elseif {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $reached
}

set clock_of [dict create]
set scan_flops 0
set plain_flops {}
set enable_faults 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    dict set clock_of $inst [source_port [[$inst findITerm CLK] getNet]]
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
  if {[regexp {^(SDF|ICG)} $master] && [source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_faults
  }
}
if {$enable_faults == 0} {
  pass "every scan flop and clock gate takes SE from scan_en"
} else {
  fail "$enable_faults scan flops or clock gates take SE from elsewhere"
}
if {[llength $plain_flops] == 0} {
  pass "no flop outside the scan flops"
} else {
  fail "[llength $plain_flops] flops are not scan flops: [lrange $plain_flops 0 4]"
}

set expected_order [dict create]
if {[file exists $::env(SCAN_CHAIN_FILE)]} {
  set channel [open $::env(SCAN_CHAIN_FILE)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position clock name]} {
      dict lappend expected_order $chain $name
    }
  }
  close $channel
} else {
  fail "no chain file $::env(SCAN_CHAIN_FILE)"
}

set stitched 0
set core_lengths {}
for {set k 0} {$k < 8} {incr k} {
  set clock [expr {$k < 7 ? "core_clk" : "apb_clk"}]
  set order {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set end ""
  while {$net ne "NULL" && [llength $order] <= $scan_flops} {
    set reached [scan_loads $net]
    if {[llength $reached] != 1} {
      fail "chain $k forks or stops after [llength $order] flops: $reached"
      break
    }
    set item [lindex $reached 0]
    if {[string match scan_out* $item]} {
      set end $item
      break
    }
    lappend order $item
    set net [[$item findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap inst $order {dict get $clock_of $inst}]]
  set names [lmap inst $order {$inst getName}]
  set tail [lindex $order end]
  set tail_first [expr {$tail ne "" && ([string match *capture_q* [$tail getName]]
    || [string match *_rst_n [source_port [[$tail findITerm D] getNet]]])}]
  set listed [expr {[dict exists $expected_order $k] ? [dict get $expected_order $k] : {}}]
  set summary "chain $k: [llength $order] flops of $clocks from scan_in\[$k\] to $end"
  if {$end eq "scan_out\[$k\]" && $clocks eq $clock && !$tail_first
      && $names eq $listed} {
    pass $summary
  } else {
    if {$tail_first} {
      puts "  the chain ends on the synchronizer stage [$tail getName]"
    }
    if {$names ne $listed} {
      puts "  the order differs from $::env(SCAN_CHAIN_FILE)"
    }
    fail $summary
  }
  incr stitched [llength $order]
  if {$k < 7} {
    lappend core_lengths [llength $order]
  }
}
set core_lengths [lsort -integer $core_lengths]
if {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1} {
  pass "core_clk chains balanced: [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
} else {
  fail "core_clk chains unbalanced: [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}
if {$stitched == $scan_flops} {
  pass "all $scan_flops scan flops are in the eight chains"
} else {
  fail "$stitched of $scan_flops scan flops are in the eight chains"
}

# Routing layers
set layers [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER) $::env(MIN_CLK_ROUTING_LAYER)]
set levels [lmap layer $layers {[[ord::get_db_tech] findLayer $layer] getRoutingLevel}]
set high_wires 0
if {[regexp {\nNETS [0-9]+ ;(.*?)\nEND NETS} $text -> nets]} {
  set high_wires [llength [regexp -all -inline {(?:ROUTED|NEW) M[89]\M} $nets]]
}
if {[lindex $levels 0] >= 1 && [lindex $levels 1] <= $top_layer && [lindex $levels 2] <= $top_layer
    && $high_wires == 0} {
  pass "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), none above M7"
} else {
  fail "signal layers $layers, $high_wires signal wires above M7"
}

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: all passed"
