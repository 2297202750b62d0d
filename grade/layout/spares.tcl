# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Read the settings
foreach setting {GRADE_SPARE_PITCH GRADE_SPARE_NEAR} {
  if {![info exists ::env($setting)] || ![string is double -strict $::env($setting)]} {
    utl::error FLW 370 "$setting is not set to a number."
  }
}
set pitch [expr {round($::env(GRADE_SPARE_PITCH) * $units)}]
set near_count $::env(GRADE_SPARE_NEAR)
if {$pitch <= 0 || ![string is integer -strict $near_count] || $near_count < 0} {
  utl::error FLW 370 "GRADE_SPARE_PITCH must be positive and GRADE_SPARE_NEAR a count."
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 371 "The database already holds spare cells, such as [$inst getName]."
  }
}

# One group: each gate kind once, two inverters and a flop. The kit has no
# two-input mux, so an AO22 with one inverter on a select serves as one. The
# flop is a plain one, since a spare joins no chain and the stage reports hold
# every scan flop to the chains.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  inv2 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach master [concat $tie_master [lmap {kind name} $group_cells {$db findMaster $name}]] {
  if {$master eq "NULL"} {
    utl::error FLW 372 "The libraries lack a cell of the spare groups."
  }
}

# Find the west edge of the notch. The clock tree stage clears the floorplan's
# settings, so it comes from the die, the core's L grown by one margin.
set die_xs [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] {lindex $point 0}]]
set die_ys [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] {lindex $point 1}]]
if {[llength $die_xs] != 3 || [llength $die_ys] != 3} {
  utl::error FLW 373 "The die outline is not an L."
}
set core [$block getCoreArea]
set notch_x [expr {[lindex $die_xs 1] - ([$core xMin] - [lindex $die_xs 0])}]

# Collect the rows, which leave out the notch and the macros with their
# halos, and measure the row area of each arm. The west arm is the full
# height left of the notch, the east arm the part below it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments [dict create]
set row_area [dict create west 0.0 east 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
  set west [expr {max(0, min([$box xMax], $notch_x) - [$box xMin])}]
  set east [expr {max(0, [$box xMax] - max([$box xMin], $notch_x))}]
  dict set row_area west [expr {[dict get $row_area west] + double($west) * $row_height / $units ** 2}]
  dict set row_area east [expr {[dict get $row_area east] + double($east) * $row_height / $units ** 2}]
}

# Sample the rows of each arm on a lattice at a quarter of the pitch
set step [expr {$pitch / 4}]
set lattice [dict create west {} east {}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  set index [expr {($y - [$core yMin]) / $row_height}]
  if {![dict exists $segments $index]} {
    continue
  }
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    foreach segment [dict get $segments $index] {
      lassign $segment x0 x1
      if {$x >= $x0 && $x < $x1} {
        dict lappend lattice [expr {$x < $notch_x ? "west" : "east"}] [list $x $y]
      }
    }
  }
}

# Spread k centres over a set of points by k-means, started from points that
# lie far apart, and move each centre onto its nearest point
proc spare_centres {points count} {
  if {$count <= 0 || [llength $points] == 0} {
    return {}
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  set centres [list [spare_nearest $points $mean]]
  set distances [lmap point $points {spare_distance $point [lindex $centres 0]}]
  while {[llength $centres] < $count} {
    set farthest 0
    for {set index 1} {$index < [llength $points]} {incr index} {
      if {[lindex $distances $index] > [lindex $distances $farthest]} {
        set farthest $index
      }
    }
    set centre [lindex $points $farthest]
    lappend centres $centre
    set distances [lmap point $points distance $distances {
      expr {min($distance, [spare_distance $point $centre])}
    }]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      set nearest 0
      set best [spare_distance $point [lindex $centres 0]]
      for {set index 1} {$index < $count} {incr index} {
        set distance [spare_distance $point [lindex $centres $index]]
        if {$distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      lassign [lindex $sums $nearest] total_x total_y members
      lset sums $nearest [list [expr {$total_x + [lindex $point 0]}] [expr {$total_y + [lindex $point 1]}] \
        [expr {$members + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum total_x total_y members
      lappend moved [expr {$members ? [list [expr {$total_x / $members}] [expr {$total_y / $members}]] : $centre}]
    }
    set centres $moved
  }
  return [lmap centre $centres {spare_nearest $points $centre}]
}

proc spare_distance {a b} {
  return [expr {([lindex $a 0] - [lindex $b 0]) ** 2 + ([lindex $a 1] - [lindex $b 1]) ** 2}]
}

proc spare_nearest {points target} {
  set nearest [lindex $points 0]
  set best [spare_distance $nearest $target]
  foreach point $points {
    set distance [spare_distance $point $target]
    if {$distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  return $nearest
}

# Give each arm one group for every pitch squared of its rows
set targets {}
foreach arm {west east} {
  set count [expr {round([dict get $row_area $arm] / (double($pitch) / $units) ** 2)}]
  foreach centre [spare_centres [dict get $lattice $arm] $count] {
    lappend targets [list {*}$centre "$arm arm"]
  }
}

# Add groups among the cells of the CDF store and the range coder
foreach unit {u_cdf u_range_coder} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend points [$inst getLocation]
    }
  }
  foreach centre [spare_centres $points $near_count] {
    lappend targets [list {*}$centre "among $unit"]
  }
}

# Make each group at its target, every input tied low by the group's own tie
# cell, the flop's clock, scan input and scan enable included
set groups {}
set index 0
foreach target $targets {
  lassign $target x y region
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $net
  set members [list $tie]
  foreach {kind master_name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${index}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $net
      }
    }
    lappend members $inst
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  lappend groups [list $region $x $y $members]
  incr index
}
global_connect

# Legalize the spares with every other cell held, then fix them so that later
# legalization and repair leave them where they are
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach group $groups {
  foreach inst [lindex $group 3] {
    $inst setPlacementStatus FIRM
  }
}
check_placement

# Count the spares by region, and list every cell
set report_file $::env(REPORTS_DIR)/3_6_spares.rpt
set report [open $report_file w]
puts $report [format "%-20s %-22s %9s %9s  %s" cell master x_um y_um region]
set by_region [dict create "west arm" {0 0} "east arm" {0 0} "among u_cdf" {0 0} "among u_range_coder" {0 0}]
set farthest 0
foreach group $groups {
  lassign $group region target_x target_y members
  lassign [dict get $by_region $region] group_count cell_count
  dict set by_region $region [list [expr {$group_count + 1}] [expr {$cell_count + [llength $members] - 1}]]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, abs($x - $target_x) + abs($y - $target_y))}]
    puts $report [format "%-20s %-22s %9.3f %9.3f  %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] $region]
  }
}
close $report
utl::info FLW 374 [format "Spares: %d cells in %d groups with %d tie cells at a pitch of %.1f um, listed in %s." \
  [expr {[llength $group_cells] / 2 * [llength $groups]}] [llength $groups] [llength $groups] [expr {double($pitch) / $units}] $report_file]
utl::info FLW 375 [format "Spares %-20s %6s %6s %10s" region groups cells rows_um2]
dict for {region counts} $by_region {
  lassign $counts group_count cell_count
  set area [expr {[dict exists $row_area [lindex $region 0]] ? [format %.0f [dict get $row_area [lindex $region 0]]] : "-"}]
  utl::info FLW 375 [format "Spares %-20s %6d %6d %10s" $region $group_count $cell_count $area]
}
utl::info FLW 376 [format "Spares lie at most %.2f um from their group's target." [expr {double($farthest) / $units}]]

# Stop when a region is left without spares
dict for {region counts} $by_region {
  if {[lindex $counts 0] == 0} {
    utl::error FLW 377 "No spare group lies in the region $region: check GRADE_SPARE_PITCH and GRADE_SPARE_NEAR."
  }
}
