# Spare cells

source $::env(ECO_SCRIPTS)/load.tcl
read_db $::env(RESULTS_DIR)/eco_2_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# One group of spares: each gate kind once, two inverters, and a scan flop. The
# kit has no two-input mux, so AO22 with an inverter on one select serves as one.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx2_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  ao21 AO21x1_ASAP7_75t_R
  oa21 OA21x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set pitch [expr {round($::env(ECO_SPARE_PITCH) * $units)}]
set near_count $::env(ECO_SPARE_NEAR)

# Find the L from the core outline: its box, and the inner corner of the notch
set points {}
foreach {x y} $::env(CORE_AREA) {
  lappend points [expr {round($x * $units)}] [expr {round($y * $units)}]
}
set xs [lsort -integer -unique [lmap {x y} $points {set x}]]
set ys [lsort -integer -unique [lmap {x y} $points {set y}]]
if {[llength $xs] != 3 || [llength $ys] != 3} {
  utl::error FLW 425 "The core outline is not an L: $::env(CORE_AREA)."
}
lassign $xs core_x0 notch_x core_x1
lassign $ys core_y0 notch_y core_y1
utl::info FLW 420 [format "Core box %.2f x %.2f um, notch from x %.2f and y %.2f um." \
  [expr {double($core_x1 - $core_x0) / $units}] [expr {double($core_y1 - $core_y0) / $units}] \
  [expr {double($notch_x) / $units}] [expr {double($notch_y) / $units}]]

# Keep the groups off the macros and their halos
set margin [expr {round(4.0 * $units)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc in_core {x y} {
  global core_x0 core_y0 core_x1 core_y1 notch_x notch_y margin macro_boxes
  if {$x < $core_x0 + $margin || $x > $core_x1 - $margin || $y < $core_y0 + $margin || $y > $core_y1 - $margin} {
    return 0
  }
  if {$x > $notch_x - $margin && $y > $notch_y - $margin} {
    return 0
  }
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Lay the group centres on a grid over both arms of the L
set centres {}
for {set y [expr {$core_y0 + $pitch / 2}]} {$y < $core_y1} {incr y $pitch} {
  for {set x [expr {$core_x0 + $pitch / 2}]} {$x < $core_x1} {incr x $pitch} {
    if {[in_core $x $y]} {
      lappend centres [list $x $y grid]
    }
  }
}

# Add groups among the CDF and range-coder logic, at cells spread along each unit
foreach unit {u_cdf u_range_coder} {
  set keyed {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      if {[in_core $x $y]} {
        lappend keyed [list [expr {$x + $y}] $x $y]
      }
    }
  }
  if {[llength $keyed] < $near_count} {
    utl::error FLW 421 "Too few cells of $unit for $near_count groups."
  }
  set keyed [lsort -integer -index 0 $keyed]
  for {set k 0} {$k < $near_count} {incr k} {
    lassign [lindex $keyed [expr {(2 * $k + 1) * [llength $keyed] / (2 * $near_count)}]] - x y
    lappend centres [list $x $y $unit]
  }
}

# Make each group: the cells and a tie cell that holds every input low
set spares {}
set index 0
foreach centre $centres {
  lassign $centre x y tag
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $net
  set group [list $tie]
  foreach {kind master_name} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "spare_${index}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $net
      }
    }
    lappend group $inst
  }
  foreach inst $group {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend spares $inst $tag
  }
  $net setDoNotTouch 1
  incr index
}
global_connect

# Legalize the spares with every other cell locked
set others {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    lappend others $inst
  }
}
set locked [eco_lock $others]
detailed_placement
eco_unlock $locked
check_placement -verbose

# Count the spares by kind and by region
set by_kind [dict create]
set by_region [dict create]
set report [open $::env(REPORTS_DIR)/eco_3_spares.rpt w]
puts $report [format "%-20s %-24s %10s %10s  %s" cell master x_um y_um region]
foreach {inst tag} $spares {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_.*$} $master {} kind
  dict incr by_kind $kind
  lassign [$inst getLocation] x y
  if {$tag ne "grid"} {
    set region "among the $tag cells"
  } elseif {$x >= $notch_x} {
    set region "east arm"
  } else {
    set third [expr {min(2, 3 * ($y - $core_y0) / ($core_y1 - $core_y0))}]
    set region "west arm, [lindex {south middle north} $third] third"
  }
  dict incr by_region $region
  puts $report [format "%-20s %-24s %10.3f %10.3f  %s" [$inst getName] $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $region]
}
close $report
set total [expr {[llength $spares] / 2}]
utl::info FLW 422 "Spares: $total cells in [llength $centres] groups."
dict for {kind count} $by_kind {
  utl::info FLW 423 [format "Spares by kind, %-10s %4d" $kind $count]
}
dict for {region count} $by_region {
  utl::info FLW 424 [format "Spares by region, %-26s %4d" $region $count]
}

eco_save eco_3_spares
