# Layout power at the typical corner

set title $::env(POWER_TITLE)
set_thread_count $::env(POWER_THREADS)

proc fail {message} {
  puts "$::title: FAIL, $message"
  exit 1
}

proc capture {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}

# Read the layout with the kit's typical Liberty of every Vt flavour and the macros' Liberty
set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
set layout_db [expr {[info exists ::env(POWER_DB)] ? $::env(POWER_DB) : ""}]
if {$layout_db ne ""} {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $layout_db
  set layout $layout_db
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_def $::env(POWER_DEF)
  set layout $::env(POWER_DEF)
}

# Check every instance against Liberty
set unmatched 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq ""} {
    if {[incr unmatched] <= 10} {
      puts "no Liberty cell for [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {$unmatched > 0} {
  fail "$unmatched instances have no Liberty cell"
}

# Annotate the dump
# The dump is read before the constraints, because the core_clk port then takes its activity from the dump and
# not from the clock definition, so the dump's time base can be checked.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

set annotation [capture report_activity_annotation]
puts -nonewline $annotation
set annotated 0
set pins 0
foreach line [split [string trim $annotation] "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    fail "unparsed line of the activity annotation: $line"
  }
  incr pins $count
  if {$source eq "vcd"} {
    incr annotated $count
  }
}
if {$pins == 0} {
  fail "the activity annotation counts no pins"
}
set min_annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "annotated from the dump: %d of %d pins, %.2f%%" $annotated $pins $annotated_pct]
if {$annotated_pct < $min_annotated_pct} {
  fail [format "the dump annotates %.2f%% of the pins, below %s%%" $annotated_pct $min_annotated_pct]
}

# Keep the dump's activity of the input ports, which the clock definitions will override on clock ports
set port_activity [dict create]
foreach port [all_inputs] {
  dict set port_activity [get_full_name $port] [get_property $port activity]
}

# Read the constraints at the typical corner
# The layout's constraints name the slow corner's library in their driving cells, so that name is dropped.
set report_file $::env(POWER_REPORT)
set handle [open $::env(POWER_SDC)]
set constraints [read $handle]
close $handle
regsub -all -- {-library \S+ } $constraints {} constraints
set typical_sdc [file join [file dirname $report_file] typical.sdc]
set handle [open $typical_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $typical_sdc

# Propagate the clocks through a built tree, or keep them ideal before one exists
set clock_mode $::env(POWER_CLOCK)
switch -- $clock_mode {
  propagated {
    set_propagated_clock [all_clocks]
  }
  ideal {}
  default {
    fail "unknown clock mode $clock_mode, expected propagated or ideal"
  }
}

# Read the parasitics, or estimate them from the placement or the global route
set parasitics $::env(POWER_PARASITICS)
switch -- $parasitics {
  placement -
  global_routing {
    source $::env(SET_RC_TCL)
    if {[catch {estimate_parasitics -$parasitics} message]} {
      fail "no $parasitics parasitics: $message"
    }
  }
  default {
    read_spef $parasitics
  }
}

# Check the dump's time base: core_clk toggles at the constraints' period
lassign [dict get $port_activity core_clk] clock_rate clock_duty clock_origin
set clock_period [sta::time_ui_sta [get_property [get_clocks core_clk] period]]
set clock_expected [expr {2.0 / $clock_period}]
set time_base [list [format "core_clk: %.4g toggles per second from the %s, %.4g at the constraints' period of %.4g ns" \
  $clock_rate $clock_origin $clock_expected [expr {1e9 * $clock_period}]]]
if {$clock_origin ne "vcd" || abs($clock_rate / $clock_expected - 1.0) > 0.01} {
  fail [format "core_clk toggles %.4g times per second from the %s, and the constraints' period gives %.4g, within 1%%" \
    $clock_rate $clock_origin $clock_expected]
}

# Between images s_axis_tready is high in one core_clk cycle of six
if {$::env(POWER_READY_EVERY) ne ""} {
  set every $::env(POWER_READY_EVERY)
  lassign [get_property [get_ports s_axis_tready] activity] ready_rate ready_duty ready_origin
  lappend time_base [format "s_axis_tready: %.4g toggles per second and duty %.4f from the %s, core_clk %.4g toggles per second" \
    $ready_rate $ready_duty $ready_origin $clock_rate]
  if {$ready_origin ne "vcd" || abs($every * $ready_rate / $clock_rate - 1.0) > 0.01} {
    fail "s_axis_tready does not pulse once in $every core_clk cycles in the dump, within 1%"
  }
}
puts [join $time_base "\n"]

# Report the power by group
set text [capture {report_power -digits 4}]
set groups [capture {report_power -format json -digits 6}]
puts -nonewline $text
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set pattern [format {"%s":\s*\{([^\}]*)\}} $group]
  if {![regexp $pattern $groups -> fields] ||
      ![regexp {"total":\s*([-+0-9.eE]+)} $fields -> total] ||
      ![regexp {"leakage":\s*([-+0-9.eE]+)} $fields -> leakage]} {
    fail "report_power gives no $group group"
  }
  set power_mw($group) [expr {1e3 * $total}]
  set leakage_mw($group) [expr {1e3 * $leakage}]
}

# Estimate the clock wiring that ideal clocks leave out
# Ideal clock nets get no wire from the estimate, and the nets that the clock ports drive have no driving cell,
# so neither charges any power. Their wire is estimated with propagated clocks after the report, and priced
# with the root nets' pin load at the toggle rate of each net's driver, from the dump for the ports.
set clock_lines {}
set clock_estimate_mw 0.0
if {$clock_mode eq "ideal"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -$parasitics
  set volts $::env(TC_VOLTAGE)
  set scene [sta::cmd_scene]
  set wire_pf 0.0
  set root_pf 0.0
  set clock_nets 0
  foreach db_net [sta::find_all_clk_nets] {
    set net [sta::db_net_to_sta $db_net]
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      fail "clock net [get_full_name $net] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set root [$driver is_top_level_port]
    if {$root} {
      lassign [dict get $port_activity [get_full_name $driver]] rate duty origin
    } else {
      lassign [get_property $driver activity] rate duty origin
    }
    if {$origin ni {vcd clock}} {
      fail "the dump gives no activity for [get_full_name $driver], which drives clock net [get_full_name $net]"
    }
    set wire [$net wire_capacitance $scene max]
    set load $wire
    set wire_pf [expr {$wire_pf + 1e12 * $wire}]
    if {$root} {
      set pin_load [$net pin_capacitance $scene max]
      set root_pf [expr {$root_pf + 1e12 * $pin_load}]
      set load [expr {$load + $pin_load}]
      lappend clock_lines [format "root net %s: %.4f pF of pins, %.4f pF of wire, %.4g toggles per second" \
        [get_full_name $net] [expr {1e12 * $pin_load}] [expr {1e12 * $wire}] $rate]
    }
    set clock_estimate_mw [expr {$clock_estimate_mw + 1e3 * 0.5 * $load * $volts * $volts * $rate}]
    incr clock_nets
  }
  lappend clock_lines [format "clock nets: %d, %.4f pF of wire, %.4f pF of root pins, at %s V" \
    $clock_nets $wire_pf $root_pf $volts]
  lappend clock_lines [format "clock wiring estimate: %.3f mW" $clock_estimate_mw]
  lappend clock_lines "not estimated: the clock tree's buffers"
  puts [join $clock_lines "\n"]
}

# Add the assumed power of each macro instance
# The configuration may give no figures, but an empty list means that they could not be read.
set macro_entries [string trim $::env(POWER_MACRO_MW)]
if {$macro_entries eq ""} {
  fail "no assumed macro power was read from the sign-off configuration"
}
set macro_mw [dict create]
foreach entry [expr {$macro_entries eq "none" ? {} : $macro_entries}] {
  if {![regexp {^([^=]+)=([0-9.eE+-]+)$} $entry -> name value] || ![string is double -strict $value]} {
    fail "unparsed assumed macro power: $entry"
  }
  dict set macro_mw $name $value
}
set macro_counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macro_counts [$master getName]
  }
}
set assumed_mw 0.0
set assumed_lines {}
dict for {name count} $macro_counts {
  if {[dict size $macro_mw] == 0} {
    lappend assumed_lines [format "assumed %s: none in the configuration, %d instances" $name $count]
    continue
  }
  if {![dict exists $macro_mw $name]} {
    fail "the configuration gives no assumed power for macro $name ($count instances)"
  }
  set each [dict get $macro_mw $name]
  set assumed_mw [expr {$assumed_mw + $count * $each}]
  lappend assumed_lines [format "assumed %s: %d x %.3f mW = %.3f mW" $name $count $each [expr {$count * $each}]]
}
set total_mw [expr {$power_mw(Total) + $assumed_mw}]
lappend assumed_lines [format "assumed macro power: %.3f mW" $assumed_mw]
lappend assumed_lines [format "total: %.3f mW from Liberty + %.3f mW assumed = %.3f mW" $power_mw(Total) $assumed_mw \
  $total_mw]
if {$clock_mode eq "ideal"} {
  lappend assumed_lines [format "total with the clock wiring estimate: %.3f mW" [expr {$total_mw + $clock_estimate_mw}]]
}
puts [join $assumed_lines "\n"]

# Write the report
set handle [open $report_file w]
puts $handle $title
puts $handle "layout $layout"
puts $handle "parasitics $parasitics, $clock_mode clocks"
puts $handle "dump $::env(POWER_VCD), scope $::env(POWER_SCOPE)"
puts $handle ""
puts -nonewline $handle $annotation
puts $handle [format "annotated from the dump: %d of %d pins, %.2f%%" $annotated $pins $annotated_pct]
puts $handle [join $time_base "\n"]
puts $handle ""
puts -nonewline $handle $text
if {$clock_mode eq "ideal"} {
  puts $handle ""
  puts $handle [join $clock_lines "\n"]
}
puts $handle ""
puts $handle [join $assumed_lines "\n"]
close $handle

# Write the figures
set figures [list \
  total $total_mw mW \
  liberty $power_mw(Total) mW \
  clock_network $power_mw(Clock) mW \
  registers $power_mw(Sequential) mW \
  macros_liberty $power_mw(Macro) mW \
  assumed_macros $assumed_mw mW \
  combinational $power_mw(Combinational) mW \
  pads $power_mw(Pad) mW \
  leakage $leakage_mw(Total) mW \
  annotated_pins $annotated_pct %]
if {$clock_mode eq "ideal"} {
  lappend figures clock_wiring_estimate $clock_estimate_mw mW \
    total_with_clock_estimate [expr {$total_mw + $clock_estimate_mw}] mW
}
set handle [open $::env(POWER_FIGURES) w]
puts $handle "figure\tvalue\tunit"
foreach {name value unit} $figures {
  puts $handle [format "%s\t%.3f\t%s" $name $value $unit]
}
close $handle
puts "$title: PASS, $report_file"
