# Macro placement

# Share the grid with the procedures below, also when the flow sources this
# file inside a procedure
global units core_x0 core_y0 site_width step_y

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 - - notch_y notch_x - - core_y1
set channel $::env(MACRO_CHANNEL)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]

# The M4 pins of every macro sit 0.012 um off a 0.048 um step, so a macro on
# that step has its pins on the M4 tracks. Together with the 0.27 um rows the
# legal origins lie 2.16 um apart in y.
set step_y 2.16

# Return the macros whose master and path match
proc find_macros_by {master_pattern path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]
        && [string match $master_pattern [[$inst getMaster] getName]]
        && [string match $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::units)}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::units)}]
}

# Place a macro with its lower left corner on the grid, rounding y down or up
proc place_on_grid {inst x y orientation {round_y down}} {
  set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set x [off_track $x]
  }
  set rows [expr {($y - $::core_y0) / $::step_y}]
  set rows [expr {$round_y eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  set y [expr {$::core_y0 + $rows * $::step_y}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 301 [format "%-34s %-18s %-2s at %7.3f %7.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y]
}

# Step a west-facing macro to the west by whole sites until an M5 track
# (0.048 um pitch, 0.012 offset) runs 36 nm inside its west edge, between its
# 24 nm pins and its supply stripes, as in the layouts that routed clean. The
# ternary CDF's supply stripes start 48 nm in from that edge, and access vias
# dropped on a track over the pins broke the stripes' end-of-line keep-out on
# M4 (runs/route_6.rst).
proc off_track {x} {
  for {set step 0} {$step < 8} {incr step} {
    set phase [expr {round(($x - 0.012) * 1000) % 48}]
    if {$phase == 12} {
      return $x
    }
    set x [expr {$x - $::site_width}]
  }
  utl::error FLW 304 "No site within 8 puts an M5 track 36 nm inside the macro."
}

# Find the macros by master and path
set line_buffer [find_macros_by fakeram7_2048x39 *line_buffer*]
set bias [find_macros_by fakeram7_2048x39 *bias*]
set quarters [find_macros_by fakeregfile_64x64 *quarter*]
set ternary [find_macros_by fakeregfile_128x64 *ternary*]
foreach {name group count} [list "line buffer" $line_buffer 2 bias $bias 2 \
    "CDF quarter" $quarters 4 "ternary CDF" $ternary 1] {
  if {[llength $group] != $count} {
    utl::error FLW 302 "Found [llength $group] $name macros, expected $count."
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 9} {
  utl::error FLW 303 "The netlist holds $macro_count macros, expected 9."
}

# Place the line-buffer pair on the west edge, pins east
lassign $line_buffer outer inner
place_on_grid $outer $core_x0 $core_y0 MY
place_on_grid $inner [expr {$core_x0 + [macro_width $outer] + $channel}] $core_y0 MY

# Place the bias pair on the east edge below the notch, pins west
lassign $bias inner outer
set outer_x [expr {$core_x1 - [macro_width $outer]}]
place_on_grid $outer $outer_x $core_y0 R0
place_on_grid $inner [expr {$outer_x - $channel - [macro_width $inner]}] $core_y0 R0

# Place the CDF quarters beside the notch in two back-to-back pairs, one
# above the other, so that every macro's pins face open rows. A macro's width
# is no whole number of sites, so the pair can't abut: the gap between them
# is kept wider than the M1 to M3 spacing of their obstructions.
set obstruction_gap 0.024
set quarter_width [macro_width [lindex $quarters 0]]
set quarter_height [macro_height [lindex $quarters 0]]
set x [expr {$notch_x - $channel - 2 * $quarter_width}]
set y [expr {$core_y1 - $quarter_height}]
foreach {west east} $quarters {
  place_on_grid $west $x $y R0
  set west_edge [expr {[[$west getBBox] xMax] / double($units)}]
  place_on_grid $east [expr {$west_edge + $obstruction_gap + $site_width}] $y MY
  set y [expr {$y - $quarter_height - 2 * $halo_y}]
}

# Place the ternary CDF under the notch on the east edge, pins west, where
# the bias pair leaves room for it. Else stand it below the west quarter,
# which keeps the bias pair's pin channel free.
set bias_top [expr {[[$outer getBBox] yMax] / double($units)}]
set ternary_height [macro_height $ternary]
if {[expr {ceil(($bias_top - $core_y0) / $step_y - 1e-6) * $step_y + $core_y0 + $ternary_height}] <= $notch_y} {
  place_on_grid $ternary [expr {$core_x1 - [macro_width $ternary]}] $bias_top R0 up
} else {
  set lowest [expr {[[[lindex $quarters end-1] getBBox] yMin] / double($units)}]
  set bias_channel [expr {[[$inner getBBox] xMin] / double($units) - $channel - [macro_width $ternary]}]
  place_on_grid $ternary [expr {min($notch_x - $channel - 2 * $quarter_width, $bias_channel)}] \
    [expr {$lowest - 2 * $halo_y - $ternary_height}] R0
}
