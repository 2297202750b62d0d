# Register cloning

# Every copy of advance, the read-fresh flags that follow it, and the stripe
# and bank selects are split so that each register drives at most 28 sinks,
# counted through buffers and inverters. The limit of 32 leaves room for the
# scan input of the next copy and for later repairs.
global clone_block clone_units clone_leaves clone_repeaters clone_ports
set clone_block [ord::get_db_block]
set clone_units [$clone_block getDbUnitsPerMicron]
set clone_limit 28
set clone_patterns {*advance_q* *fresh_q* *.s[0-9][0-9]_stripe* *slot_q* *next_stripe_q* *read_odd_q*}

proc clone_is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc clone_is_inverter {inst} {
  return [regexp {^(CK)?INV} [[$inst getMaster] getName]]
}

proc clone_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk a net through buffers and inverters; collect the leaf pins with their
# polarity, the repeaters passed, and the ports reached
proc clone_walk {net polarity} {
  global clone_leaves clone_repeaters clone_ports
  foreach bterm [$net getBTerms] {
    lappend clone_ports [list $bterm $polarity]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clone_is_repeater $inst]} {
      lappend clone_repeaters $inst
      set output [clone_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        clone_walk [$output getNet] [expr {$polarity ^ [clone_is_inverter $inst]}]
      }
    } else {
      lappend clone_leaves [list $iterm $polarity]
    }
  }
}

proc clone_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split leaves into groups of at most the limit by cutting the longer side of
# their bounding box, in proportion to the groups each side gets
proc clone_split {leaves limit} {
  set count [llength $leaves]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    return [list $leaves]
  }
  set xs [lmap leaf $leaves {lindex $leaf 2}]
  set ys [lmap leaf $leaves {lindex $leaf 3}]
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set width [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0]}]
  set height [expr {[lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
  set axis [expr {$width >= $height ? 2 : 3}]
  set sorted [lsort -integer -index $axis $leaves]
  set first_groups [expr {$groups / 2}]
  set cut [expr {round(double($count) * $first_groups / $groups)}]
  return [concat [clone_split [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [clone_split [lrange $sorted $cut end] $limit]]
}

proc clone_centroid {group} {
  set sum_x 0
  set sum_y 0
  foreach leaf $group {
    incr sum_x [lindex $leaf 2]
    incr sum_y [lindex $leaf 3]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc clone_place {inst xy} {
  lassign $xy x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Find the registers to split
set candidates {}
foreach inst [$clone_block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $clone_patterns {
    if {[string match $pattern [$inst getName]]} {
      lappend candidates $inst
      break
    }
  }
}

# Read the scan chains, so that each copy can follow its original
set chain_order [dict create]
set chain_clock [dict create]
set channel [open $::env(SCAN_CHAIN_FILE)]
while {[gets $channel line] >= 0} {
  if {[regexp {^([0-9]+) ([0-9]+) (\S+) (\S+)$} $line -> chain position clock name]} {
    dict lappend chain_order $chain $name
    dict set chain_clock $chain $clock
  }
}
close $channel
set copies_of [dict create]

set report [open $::env(REPORTS_DIR)/3_6_clone.rpt w]
puts $report [format "%-48s %6s %6s %6s" register sinks copies largest]
set total_copies 0
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates] {
  set name [$register getName]
  set output [$register findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Collect the sinks, keeping the scan path apart
  set clone_leaves {}
  set clone_repeaters {}
  set clone_ports {}
  clone_walk $net 0
  set scan_leaves {}
  set leaves {}
  foreach leaf $clone_leaves {
    lassign $leaf iterm polarity
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend scan_leaves $leaf
    } else {
      lappend leaves [list $iterm $polarity {*}[clone_center $iterm]]
    }
  }
  set sink_count [expr {[llength $clone_leaves] + [llength $clone_ports]}]
  if {$sink_count <= $clone_limit} {
    continue
  }
  if {[llength $clone_ports] > 0 || [llength $scan_leaves] > 1} {
    utl::error FLW 330 "$name drives ports or several scan inputs; it is not split."
  }
  foreach leaf $scan_leaves {
    if {[lindex $leaf 1] != 0} {
      utl::error FLW 331 "$name reaches its scan successor through an inverter."
    }
  }

  # Group the sinks by polarity and place
  set groups {}
  foreach polarity {0 1} {
    set same [lsearch -all -inline -index 1 $leaves $polarity]
    if {[llength $same] > 0} {
      foreach group [clone_split $same $clone_limit] {
        lappend groups [list $polarity $group]
      }
    }
  }

  # Keep the original with the group nearest to it
  lassign [$register getLocation] register_x register_y
  set nearest 0
  set best ""
  set index 0
  foreach entry $groups {
    lassign [clone_centroid [lindex $entry 1]] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }

  # Take the old repeaters out
  foreach leaf $clone_leaves {
    [lindex $leaf 0] disconnect
  }
  foreach repeater [lsort -unique $clone_repeaters] {
    foreach iterm [$repeater getITerms] {
      set old [$iterm getNet]
      if {$old ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $repeater
  }

  # Wire each group to the original or to a new copy, through an inverter
  # where the sinks took the inverted value
  set master [$register getMaster]
  set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
  set data_net [[$register findITerm D] getNet]
  set clock_net [[$register findITerm CLK] getNet]
  set enable_net [[$register findITerm SE] getNet]
  set drivers {}
  set copies {}
  set index 0
  foreach entry $groups {
    lassign $entry polarity group
    set xy [clone_centroid $group]
    if {$index == $nearest} {
      set driver $register
    } else {
      regexp {^([^$]*)(.*)$} $name -> stem suffix
      set driver [odb::dbInst_create $clone_block $master "${stem}_copy[llength $copies]$suffix"]
      [$driver findITerm D] connect $data_net
      [$driver findITerm CLK] connect $clock_net
      [$driver findITerm SE] connect $enable_net
      clone_place $driver $xy
      lappend copies $driver
    }
    set driven [$driver findITerm QN]
    if {[$driven getNet] eq "NULL"} {
      $driven connect [odb::dbNet_create $clone_block "[$driver getName]_QN"]
    }
    set group_net [$driven getNet]
    if {$polarity} {
      set inverter [odb::dbInst_create $clone_block $inverter_master "[$driver getName]_invert"]
      clone_place $inverter $xy
      [$inverter findITerm A] connect $group_net
      set group_net [odb::dbNet_create $clone_block "[$driver getName]_inverted"]
      [$inverter findITerm Y] connect $group_net
    }
    foreach leaf $group {
      [lindex $leaf 0] connect $group_net
    }
    incr index
  }

  # Chain the copies behind the original: each copy shifts in from the one
  # before, and the scan successor moves to the last copy
  set previous $register
  foreach copy $copies {
    [$copy findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $copy
  }
  foreach leaf $scan_leaves {
    [lindex $leaf 0] connect [[$previous findITerm QN] getNet]
  }
  dict set copies_of $name [lmap copy $copies {$copy getName}]
  incr total_copies [llength $copies]
  set largest [tcl::mathfunc::max {*}[lmap entry $groups {llength [lindex $entry 1]}]]
  puts $report [format "%-48s %6d %6d %6d" $name $sink_count [llength $copies] $largest]
}
close $report
utl::info FLW 332 "Split [dict size $copies_of] registers with [llength $candidates] candidates into $total_copies new copies."

# Write the chains with the copies in place
set channel [open $::env(SCAN_CHAIN_FINAL_FILE) w]
puts $channel "# Scan chains of lic_engine after register cloning, generated by flow/clone.tcl"
puts $channel "# chain position clock instance; each flop shifts out on QN, so the data inverts at every flop"
dict for {chain names} $chain_order {
  set position 0
  foreach name $names {
    foreach flop [concat [list $name] [expr {[dict exists $copies_of $name] ? [dict get $copies_of $name] : {}}]] {
      puts $channel "$chain $position [dict get $chain_clock $chain] $flop"
      incr position
    }
  }
}
close $channel
