# Spare clock gates

set block [ord::get_db_block]
set db [ord::get_db]

# Read the setting
if {![info exists ::env(LP_SPARE_GATE_EVERY)] || ![string is integer -strict $::env(LP_SPARE_GATE_EVERY)]
    || $::env(LP_SPARE_GATE_EVERY) <= 0} {
  utl::error FLW 380 "LP_SPARE_GATE_EVERY is not set to a positive count."
}
set every $::env(LP_SPARE_GATE_EVERY)
set gate_master [$db findMaster ICGx1_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  utl::error FLW 381 "The libraries lack the clock gate of the spare groups."
}

# Add a clock gate to every group whose index is a multiple of the setting,
# its inputs on the group's tie net and its output open
set gates {}
foreach tie [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_tie$} [$tie getName] -> index] || $index % $every != 0} {
    continue
  }
  set net [[$tie findITerm L] getNet]
  set gate [odb::dbInst_create $block $gate_master "spare_${index}_gate"]
  $net setDoNotTouch 0
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      $iterm connect $net
    }
  }
  $net setDoNotTouch 1
  lassign [$tie getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $gate setDoNotTouch 1
  lappend gates $gate
}
if {[llength $gates] == 0} {
  utl::error FLW 382 "No spare group got a clock gate."
}
global_connect

# Legalize the gates with every other cell held, then fix them
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM} && [lsearch -exact $gates $inst] < 0} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
check_placement
utl::info FLW 383 "Spares: [llength $gates] clock gates, one in every $every groups."
