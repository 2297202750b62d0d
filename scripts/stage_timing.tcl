# Stage timing at the slow corner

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
# The timer sees an extraction only once it is read back as SPEF, so the extraction takes that round trip.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  if {![info exists ::env(SPEF_FILE)] || $::env(SPEF_FILE) eq ""} {
    puts "$check_name: no SPEF_FILE for the extracted parasitics"
    exit 1
  }
  puts "$check_name: routed layout, parasitics extracted"
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  puts "$check_name: placed layout, parasitics estimated from placement"
  estimate_parasitics -placement
}

# Stages that start at a macro's read data or at a port have budgets of their own
set aside [dict create \
  00 "port: the input register takes the pixel pins, 355 ps after the edge" \
  02 "SRAM read: line-buffer data read in cycle 1" \
  10 "SRAM read: bias and CDF data read in cycle 9"]

# Registers that load in a stage without a stage name are counted with it: the range coder's emission bank in
# cycle 20, and the packer's FIFO, byte banks, counts and write pointer in cycle 21.
set unnamed_stages [dict create 20 {u_range_coder.bank_*} \
  21 {u_packer.fifo* u_packer.bank_* u_packer.st_bytes* u_packer.write_pointer*}]

# Group the registers by the stage in their name (sNN_...)
proc stage_registers {} {
  set stages [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {(?:^|[._])s([0-9][0-9])_} $name -> stage]} {
      dict lappend stages $stage $cell
      continue
    }
    dict for {stage patterns} $::unnamed_stages {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict lappend stages $stage $cell
          break
        }
      }
    }
  }
  if {[dict size $stages] == 0} {
    puts "$::check_name: no sNN_ registers in $::env(DEF_FILE)"
    exit 1
  }
  return $stages
}

# Find each stage's worst path, counted from the launching clock edge
proc stage_worst_paths {stages} {
  set worst [dict create]
  foreach stage [lsort [dict keys $stages]] {
    set path [lindex [find_timing_paths -to [dict get $stages $stage] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      puts "$::check_name: no constrained path ends in stage $stage"
      exit 1
    }
    dict set worst $stage [list [get_property $path arrival] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $worst
}

# Take the slowest of the judged stages
proc slowest_stage {worst} {
  set slowest 0.0
  set slowest_stage ""
  dict for {stage figures} $worst {
    if {![dict exists $::aside $stage] && [lindex $figures 0] > $slowest} {
      set slowest [lindex $figures 0]
      set slowest_stage $stage
    }
  }
  if {$slowest_stage eq ""} {
    puts "$::check_name: no judged stage"
    exit 1
  }
  return [list $slowest_stage $slowest]
}

# Print the stage table through a command such as puts and return the count of
# judged stages under the floor
proc stage_table {print stages worst slowest floor ratio_heading} {
  {*}$print [format "%-5s %5s %9s %9s %6s  %-7s %s" stage flops "path ps" "slack ps" $ratio_heading verdict \
    "worst path"]
  set misses 0
  dict for {stage figures} $worst {
    lassign $figures arrival slack start end
    if {[dict exists $::aside $stage]} {
      set verdict aside
    } elseif {$arrival >= $floor} {
      set verdict ok
    } else {
      set verdict short
      incr misses
    }
    {*}$print [format "s%-4s %5d %9.1f %9.1f %6.2f  %-7s %s -> %s" $stage [llength [dict get $stages $stage]] \
      $arrival $slack [expr {$arrival / $slowest}] $verdict $start $end]
  }
  return $misses
}
