# Fanout of the stripe-select and advance registers

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set limit 32

# Registers by name, with their clones
# advance_q is the registered copy of advance in every unit and slot_q the ingest's slot counter. s16_stripe and
# s19_stripe read and write the range coder's emission bank, and s20_stripe selects the packer's per-stripe byte
# banks and byte counts.
set patterns {
  *.advance_q*
  u_ingest.slot_q*
  u_range_coder.s16_stripe*
  u_range_coder.s19_stripe*
  u_range_coder.s20_stripe*
}

# Count the sinks on each output of each register
set rows {}
foreach pattern $patterns {
  set matched 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $pattern $name] || ![[$inst getMaster] isSequential]} {
      continue
    }
    incr matched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set sinks [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr sinks
        }
      }
      lappend rows [list $sinks $name [[$iterm getMTerm] getName] $pattern]
    }
  }
  if {$matched == 0} {
    puts "fanout: no register matches $pattern in $::env(DEF_FILE)"
    exit 1
  }
  puts "fanout: $pattern matches $matched registers"
}

# Print the registers from the highest fanout down and judge them
puts [format "%6s  %s" sinks register]
set misses 0
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row sinks name pin
  set verdict [expr {$sinks > $limit ? "over" : ""}]
  if {$sinks > $limit} {
    incr misses
  }
  puts [format "%6d  %s/%s %s" $sinks $name $pin $verdict]
}
puts ""
puts [format "fanout: highest %d sinks, limit %d, %d of %d registers over" \
  [lindex [lsort -integer -decreasing -index 0 $rows] 0 0] $limit $misses [llength $rows]]
if {$misses > 0} {
  puts "fanout: FAIL"
  exit 1
}
puts "fanout: PASS"
