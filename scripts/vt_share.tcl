# SLVT share of the cells

set limit 32.0
set misses 0

# Count the logic cells of a netlist or DEF by Vt flavour
# Taps, fillers and decaps are physical only and are left out, as are the macros.
proc count_flavours {path} {
  set counts [dict create R 0 L 0 SL 0 physical 0]
  set file [open $path r]
  set in_components [string match *.v $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set in_components 0
    }
    if {!$in_components || ![regexp {^\s*(?:- \S+ )?([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\M} $line -> cell flavour]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr counts physical
    } else {
      dict incr counts $flavour
    }
  }
  close $file
  return $counts
}

foreach path $argv {
  if {![file exists $path]} {
    puts "vt: $path is missing"
    exit 1
  }
  set counts [count_flavours $path]
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$total == 0} {
    puts "vt: no kit cells in $path"
    exit 1
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set verdict [expr {$share > $limit ? "over" : "ok"}]
  if {$share > $limit} {
    incr misses
  }
  puts [format "vt: %s: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%) %s, %d physical cells left out" \
    $path $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit $verdict \
    [dict get $counts physical]]
}
if {$misses > 0} {
  puts "vt: FAIL"
  exit 1
}
puts "vt: PASS"
