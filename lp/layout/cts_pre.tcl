# Clock tree preparation of release 1.4

# Place the grade's spares and the spare clock gates, then run release 1.0's preparation
source [file normalize [file join [file dirname [info script]] .. .. grade layout spares.tcl]]
source [file join [file dirname [info script]] spare_gates.tcl]
source [file normalize [file join [file dirname [info script]] .. .. flow cts_pre.tcl]]

# Put back each macro clock pin that a clock gate drives, and take the gate's
# clock input off the tree builder instead. The tree builder would hang the
# gate and its macro on a branch of their own that nothing balances.
global macro_clock_pins
set kept {}
set gates 0
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  set net [[ord::get_db_block] findNet $net_name]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    lappend kept $entry
    continue
  }
  $iterm connect $net
  set clock_pin [$driver findITerm CLK]
  set root [$clock_pin getNet]
  if {$root eq "NULL"} {
    utl::error FLW 390 "Clock gate [$driver getName] has no clock."
  }
  lappend kept [list $clock_pin [$root getName]]
  $clock_pin disconnect
  incr gates
}
set macro_clock_pins $kept
utl::info FLW 391 "Took $gates macro clock gates off the clock tree in place of their macros' pins."
