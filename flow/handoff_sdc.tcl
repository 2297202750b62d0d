# Hand-off constraints of one mode

read_db $::env(ODB_FILE)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_spef $::env(HANDOFF_DIR)/lic_engine.spef
read_sdc $::env(MODE_SDC)

# Name the reference register of each clock's port budgets. The constraints
# find it with the sign-off command's helper, which a parent need not have, so
# the hand-off copy names the register that it found on the routed tree.
set channel [open $::env(MODE_SDC)]
set text [read $channel]
close $channel
set replacements [list "source /opt/signoff/sdc.tcl\n" \
  "# Port budgets count from the clock pin of the register nearest the mean clock arrival of the routed tree.\n"]
foreach clock [regexp -all -inline {\[at_mean_arrival [a-z_]+\]} $text] {
  set name [lindex [string trim $clock {[]}] 1]
  lassign [at_mean_arrival $name] - - - pin
  if {$pin eq ""} {
    utl::error FLW 360 "No reference register found for $name."
  }
  set pin_name [string map {[ \\[ ] \\]} [get_full_name $pin]]
  lappend replacements $clock "\[list -clock $name -reference_pin \[get_pins {$pin_name}\]\]"
  utl::info FLW 361 "$name budgets count from [get_full_name $pin]"
}
if {[string first "at_mean_arrival" [string map $replacements $text]] >= 0} {
  utl::error FLW 362 "A budget of $::env(MODE_SDC) still calls the helper."
}
set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel [string map $replacements $text]
close $channel
