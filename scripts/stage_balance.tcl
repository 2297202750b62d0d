# Stage balance at the slow corner

set check_name "stage balance"
source [file join [file dirname [info script]] stage_timing.tcl]

set stages [stage_registers]
set worst [stage_worst_paths $stages]
lassign [slowest_stage $worst] slowest_stage slowest
set floor [expr {0.8 * $slowest}]

# Print the table and judge each stage
puts [format "%-5s %5s %9s %9s %6s  %-7s %s" stage flops "path ps" "slack ps" ratio verdict "worst path"]
set misses 0
dict for {stage figures} $worst {
  lassign $figures arrival slack start end
  if {[dict exists $aside $stage]} {
    set verdict aside
  } elseif {$arrival >= $floor} {
    set verdict ok
  } else {
    set verdict short
    incr misses
  }
  puts [format "s%-4s %5d %9.1f %9.1f %6.2f  %-7s %s -> %s" $stage [llength [dict get $stages $stage]] \
    $arrival $slack [expr {$arrival / $slowest}] $verdict $start $end]
}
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
