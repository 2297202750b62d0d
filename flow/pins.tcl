# Pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(DIE_AREA) - - die_x1 - - notch_y notch_x - - die_y1
set channel $::env(MACRO_CHANNEL)
set tall_macro [[ord::get_db] findMaster fakeram7_2048x39]
set tall_width [expr {[$tall_macro getWidth] / double($units)}]
set tall_height [expr {[$tall_macro getHeight] / double($units)}]
set pair_width [expr {2 * $tall_width + $channel}]
set margin [expr {[[$block getCoreArea] xMin] / double($units)}]

# Return the ports whose names match, in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Put the pixel pins on the west edge above the line-buffer pair
set west_from [expr {$margin + $tall_height + 10.0}]
set west_to [expr {$die_y1 - 10.0}]
set_io_pin_constraint -region left:$west_from-$west_to -pin_names [ports_matching s_axis_*]

# Put APB, clocks, resets and test on the south edge between the tall pairs
set south_from [expr {$margin + $pair_width + 5.0}]
set south_to [expr {$die_x1 - $margin - $pair_width - 5.0}]
set south_ports {}
foreach pattern {apb_* core_clk apb_clk core_rst_n apb_rst_n scan_*} {
  lappend south_ports {*}[ports_matching $pattern]
}
set_io_pin_constraint -region bottom:$south_from-$south_to -pin_names $south_ports

# Split the compressed stream over the notch's two inner edges. These edges
# lie inside the die's box, so the pins are placed by coordinates.
set notch_ports [ports_matching m_axis_*]
set half [expr {([llength $notch_ports] + 1) / 2}]
set west_edge [lrange $notch_ports 0 [expr {$half - 1}]]
set south_edge [lrange $notch_ports $half end]

# Align to the tracks, which run at 0.012 + k 0.048 um on M4 and M5. The
# router takes the notch for a wide obstruction, which needs 0.072 um of
# spacing, so each pin stops two tracks short of the notch's edge.
set track 0.048
set offset 0.012
set depth 0.25
set setback 0.096

# Spread the first half on M4 along the notch's west edge
set from [expr {$notch_y + 5.0}]
set pitch [expr {($die_y1 - 5.0 - $from) / [llength $west_edge]}]
set index 0
foreach port $west_edge {
  set y [expr {$offset + round(($from + ($index + 0.5) * $pitch - $offset) / $track) * $track}]
  place_pin -pin_name $port -layer M4 \
    -location [list [expr {$notch_x - $setback - $depth / 2}] $y] -pin_size [list $depth 0.024]
  incr index
}

# Spread the second half on M5 along the notch's south edge, clear of the
# ternary CDF that stands in the corner below
set ternary_width [expr {[[[ord::get_db] findMaster fakeregfile_128x64] getWidth] / double($units)}]
set from [expr {$notch_x + 5.0}]
set to [expr {$die_x1 - $margin - $ternary_width - 5.0}]
set pitch [expr {($to - $from) / [llength $south_edge]}]
set index 0
foreach port $south_edge {
  set x [expr {$offset + round(($from + ($index + 0.5) * $pitch - $offset) / $track) * $track}]
  place_pin -pin_name $port -layer M5 \
    -location [list $x [expr {$notch_y - $setback - $depth / 2}]] -pin_size [list 0.024 $depth]
  incr index
}
