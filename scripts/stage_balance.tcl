# Stage balance at the slow corner

set check_name "stage balance"
source [file join [file dirname [info script]] stage_timing.tcl]

set stages [stage_registers]
set worst [stage_worst_paths $stages]
lassign [slowest_stage $worst] slowest_stage slowest
set floor [expr {0.8 * $slowest}]

# Print the table and judge each stage
set misses [stage_table puts $stages $worst $slowest $floor ratio]
puts ""
puts "Set aside:"
dict for {stage reason} $aside {
  puts "  s$stage $reason"
}
puts ""
puts [format "stage balance: slowest s%s at %.1f ps, every judged stage must reach %.1f ps (80%%), %d short" \
  $slowest_stage $slowest $floor $misses]
if {$misses > 0} {
  puts "stage balance: FAIL"
  exit 1
}
puts "stage balance: PASS"
