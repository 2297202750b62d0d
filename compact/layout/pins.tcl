# Pins of release 1.5

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(DIE_AREA) - - die_x1 - - notch_y notch_x - - die_y1
set margin [expr {[[$block getCoreArea] xMin] / double($units)}]
set tall_width [expr {[[[ord::get_db] findMaster fakeram7_2048x39] getWidth] / double($units)}]
set pair_width [expr {2 * $tall_width + $::env(MACRO_CHANNEL)}]

# Release 1.1's die, whose pins release 1.4 keeps
set old_die_x1 164.376
set old_die_y1 244.350
set old_notch_x 116.370
set old_notch_y 196.290

# Scale a position from one span to another and put it on a track of the
# 48 nm pitch that both pin layers share
proc map_to_track {value from_lo from_hi to_lo to_hi} {
  set scaled [expr {$to_lo + ($value - $from_lo) * ($to_hi - $to_lo) / ($from_hi - $from_lo)}]
  return [expr {0.012 + 0.048 * round(($scaled - 0.012) / 0.048)}]
}

# Read the table and sort each pin to its edge. The pixel port keeps its
# height above the line buffers, the south pins keep their share of the
# window between the tall pairs, and the notch pins their share of each inner
# edge of the notch.
set table [open [file join [file dirname [info script]] .. .. grade layout pins_1.1.txt]]
set pins [dict create west {} south {} notch_west {} notch_south {}]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y width height
  if {$x < 1.0} {
    dict lappend pins west [list $y $name $layer $x $width $height]
  } elseif {$y < 1.0} {
    set new_x [map_to_track $x [expr {$margin + $pair_width}] [expr {$old_die_x1 - $margin - $pair_width}] \
      [expr {$margin + $pair_width}] [expr {$die_x1 - $margin - $pair_width}]]
    dict lappend pins south [list $new_x $name $layer $y $width $height]
  } elseif {abs($x - $old_notch_x) < 1.0} {
    set new_y [map_to_track $y $old_notch_y $old_die_y1 $notch_y $die_y1]
    dict lappend pins notch_west [list $new_y $name $layer [expr {$notch_x - ($old_notch_x - $x)}] $width $height]
  } elseif {abs($y - $old_notch_y) < 1.0} {
    set new_x [map_to_track $x $old_notch_x $old_die_x1 $notch_x $die_x1]
    dict lappend pins notch_south [list $new_x $name $layer [expr {$notch_y - ($old_notch_y - $y)}] $width $height]
  } else {
    utl::error FLW 380 "Pin $name at $x $y lies on no edge of release 1.1's outline."
  }
}
close $table

# Place each edge's pins in their order, at least two tracks apart
set placed 0
foreach edge {west south notch_west notch_south} {
  set last -1.0
  foreach pin [lsort -real -index 0 [dict get $pins $edge]] {
    lassign $pin along name layer across width height
    set along [expr {max($along, $last + 0.096)}]
    if {$edge in {west notch_west}} {
      place_pin -pin_name $name -layer $layer -location [list $across $along] -pin_size [list $width $height]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $across] -pin_size [list $width $height]
    }
    set last $along
    incr placed
  }
  utl::info FLW 381 [format "Placed %d pins on the %s edge." [llength [dict get $pins $edge]] [string map {_ " "} $edge]]
}
utl::info FLW 382 "Placed $placed pins in release 1.4's order."
