# Stage balance at the slow corner

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "stage balance: routed layout, parasitics extracted"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  puts "stage balance: placed layout, parasitics estimated from placement"
  estimate_parasitics -placement
}

# Stages that start at a macro's read data or at a port have budgets of their own
set aside [dict create \
  00 "port: the input register takes the pixel pins, 355 ps after the edge" \
  02 "SRAM read: line-buffer data read in cycle 1" \
  10 "SRAM read: bias and CDF data read in cycle 9"]

# Group the registers by the stage in their name (sNN_...)
# Registers that load in a stage without a stage name are counted with it: the range coder's emission bank in
# cycle 20, and the packer's FIFO, byte banks, counts and write pointer in cycle 21.
set unnamed_stages [dict create 20 {u_range_coder.bank_*} \
  21 {u_packer.fifo* u_packer.bank_* u_packer.st_bytes* u_packer.write_pointer*}]
set stages [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {(?:^|[._])s([0-9][0-9])_} $name -> stage]} {
    dict lappend stages $stage $cell
    continue
  }
  dict for {stage patterns} $unnamed_stages {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend stages $stage $cell
        break
      }
    }
  }
}
if {[dict size $stages] == 0} {
  puts "stage balance: no sNN_ registers in $::env(DEF_FILE)"
  exit 1
}

# Find each stage's worst path, counted from the launching clock edge
set worst [dict create]
foreach stage [lsort [dict keys $stages]] {
  set path [lindex [find_timing_paths -to [dict get $stages $stage] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "stage balance: no constrained path ends in stage $stage"
    exit 1
  }
  dict set worst $stage [list [get_property $path arrival] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Take the slowest of the judged stages
set slowest 0.0
dict for {stage figures} $worst {
  if {![dict exists $aside $stage] && [lindex $figures 0] > $slowest} {
    set slowest [lindex $figures 0]
    set slowest_stage $stage
  }
}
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
