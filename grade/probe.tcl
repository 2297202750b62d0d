# Grade timing probe at the slow corner

read_db $::env(PROBE_ODB)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}

# Time the routed clock tree with the grade's constraints
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
read_spef $::env(PROBE_SPEF)
set core_period [get_property [get_clocks core_clk] period]
puts "probe: [file tail $::env(PROBE_ODB)] at core_clk [format %.1f $core_period] ps, slow corner"

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set lines {}
proc emit {{text ""}} {
  lappend ::lines $text
}

# Find the macros and the instances by their timing names
set macros [dict create]
set db_insts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set db_insts $name $inst
  if {[[$inst getMaster] isBlock]} {
    dict set macros $name 1
  }
}

# Registers without a stage in their name count with the stage that loads them, as in the stage report
set unnamed_stages [dict create 20 {u_range_coder.bank_*} \
  21 {u_packer.fifo* u_packer.bank_* u_packer.st_bytes* u_packer.write_pointer*}]

# Name the stage group and the unit of an endpoint
proc endpoint_groups {pin} {
  if {[get_property $pin is_port]} {
    return [list "output ports" ports]
  }
  set name [get_full_name [get_property $pin instance]]
  set unit "top level"
  regexp {^(u_[^.]+)\.} $name -> unit
  if {[dict exists $::macros $name]} {
    return [list "macro inputs" $unit]
  }
  if {[regexp {(?:^|[._])s([0-9][0-9])_} $name -> stage]} {
    return [list s$stage $unit]
  }
  dict for {stage patterns} $::unnamed_stages {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return [list s$stage $unit]
      }
    }
  }
  return [list "other registers" $unit]
}

# Summary figures
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Take the worst path of every failing endpoint
# An endpoint can end paths of more than one group, so each is kept once with its worst slack.
proc failing_endpoints {delay} {
  set failing [dict create]
  foreach path [find_timing_paths -path_delay $delay -slack_max 0.0 -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$slack >= 0.0} {
      continue
    }
    if {![dict exists $failing $endpoint] || $slack < [lindex [dict get $failing $endpoint] 0]} {
      dict set failing $endpoint [list $slack $path]
    }
  }
  return $failing
}
set failing [failing_endpoints max]
set hold_failing [failing_endpoints min]
set endpoint_tns 0.0
dict for {endpoint entry} $failing {
  set endpoint_tns [expr {$endpoint_tns + [lindex $entry 0]}]
}
puts "probe: setup WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps,\
  [dict size $failing] failing endpoints"

# Check the endpoint list against the timer's own total
if {abs($endpoint_tns - min($setup_tns, 0.0)) > 0.5} {
  puts "probe: the failing endpoints sum to [format %.1f $endpoint_tns] ps, the timer's TNS is\
    [format %.1f $setup_tns] ps"
  exit 1
}

emit "Setup and hold at the slow corner"
emit ""
emit "Layout [file tail $::env(PROBE_ODB)] with [file tail $::env(PROBE_SPEF)], slow-corner libraries only,"
emit [format "constraints [file tail $::env(PROBE_SDC)] with propagated clocks, core_clk period %.1f ps." $core_period]
emit ""
emit [format "setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $setup_wns $setup_tns [dict size $failing]]
emit [format "hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $hold_wns $hold_tns [dict size $hold_failing]]
emit ""

# Group the failing endpoints by stage and by unit
set by_stage [dict create]
set by_unit [dict create]
set endpoint_rows {}
dict for {endpoint entry} $failing {
  lassign $entry slack path
  lassign [endpoint_groups [get_property $path endpoint]] stage unit
  foreach {table key} [list by_stage $stage by_unit $unit] {
    if {[dict exists [set $table] $key]} {
      lassign [dict get [set $table] $key] count worst total
    } else {
      lassign {0 0.0 0.0} count worst total
    }
    dict set $table $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
  lappend endpoint_rows [list $slack $stage $unit [get_full_name [get_property $path startpoint]] $endpoint]
}

foreach {title table} {"Failing endpoints by stage" by_stage "Failing endpoints by unit" by_unit} {
  emit $title
  emit [format "%-16s %9s %9s %10s" group endpoints "worst ps" "TNS ps"]
  foreach key [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $key] count worst total
    emit [format "%-16s %9d %9.1f %10.1f" $key $count $worst $total]
  }
  if {[dict size [set $table]] == 0} {
    emit "none"
  }
  emit ""
}

# Split a path into cell, wire and clock time
# The time that a path needs is the period less its slack: its cells (clock-to-output included) and wires, the
# setup or output delay at its end, the uncertainty, and the launch latency less the capture latency and the
# common clock pessimism. The launch latency is the rising arrival at the start cell's clock pin, because every
# register and macro of the block is clocked on the rising edge.
proc path_shares {path} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set first_arrival [get_property [lindex $points 0] arrival]
  if {[get_property $start_pin is_port]} {
    set launch 0.0
    set cell 0.0
    set outside $first_arrival
  } else {
    set launch ""
    foreach pin [get_pins -of_objects [get_property $start_pin instance]] {
      if {[get_property $pin is_clock]} {
        set launch [get_property $pin arrival_max_rise]
        break
      }
    }
    if {$launch eq ""} {
      puts "probe: [get_full_name $start_pin] starts a path but its cell has no clock pin"
      exit 1
    }
    set cell [expr {$first_arrival - $launch}]
    set outside 0.0
  }
  set wire 0.0
  set worst_wire 0.0
  set cells 0
  set fanout 0
  set previous $first_arrival
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    set port [get_property $pin is_port]
    set direction [get_property $pin direction]
    if {($port && $direction eq "input") || (!$port && $direction eq "output")} {
      set cell [expr {$cell + $step}]
      incr cells
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      set fanout [expr {max($fanout, [llength $loads])}]
    } else {
      set wire [expr {$wire + $step}]
      set worst_wire [expr {max($worst_wire, $step)}]
    }
  }
  set period [expr {[$path target_clk_time] * 1e12}]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set pessimism [expr {[$path check_crpr] * 1e12}]
  set setup [expr {[$path margin] * 1e12}]
  set uncertainty [expr {[$path target_clk_arrival] * 1e12 + $pessimism - $setup - [get_property $path required]}]
  set skew [expr {$launch - $capture - $pessimism}]
  set needed [expr {$period - [get_property $path slack]}]
  set sum [expr {$outside + $cell + $wire + $setup + $uncertainty + $skew}]
  if {abs($sum - $needed) > 0.5} {
    puts "probe: the parts of the path to [get_full_name [get_property $path endpoint]] sum to\
      [format %.1f $sum] ps, not [format %.1f $needed] ps"
    exit 1
  }
  return [dict create needed $needed outside $outside cell $cell wire $wire setup $setup uncertainty $uncertainty \
    skew $skew launch $launch capture $capture pessimism $pessimism cells $cells fanout $fanout worst_wire $worst_wire]
}

# Distance between the centres of two instances, in microns
proc distance {from to} {
  set total 0.0
  foreach axis {0 1} {
    set ends {}
    foreach name [list $from $to] {
      set box [[dict get $::db_insts $name] getBBox]
      lappend ends [expr {$axis == 0 ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set total [expr {$total + abs([lindex $ends 0] - [lindex $ends 1])}]
  }
  return [expr {$total / $::microns}]
}

# Ten worst paths, one for each endpoint
set worst_paths [lrange [lsort -real -index 0 [dict values $failing]] 0 9]
if {[llength $worst_paths] < 10} {
  set worst_paths [lmap path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack] {list [get_property $path slack] $path}]
  set worst_paths [lrange [lsort -real -index 0 $worst_paths] 0 9]
}

emit "Ten worst setup paths, one for each endpoint"
emit "Needed is the period less the slack. Clock is the launch latency less the capture latency and the common"
emit "clock pessimism, plus the uncertainty. Shares are of the time needed."
emit [format "%2s %7s %7s %5s %6s %8s %6s %5s %6s %5s %5s %7s %7s %7s" \
  "" "slack" "needed" cells fanout "dist um" "cell" "%" "wire" "%" "clock" "%" "skew" "setup"]
set number 0
set path_rows {}
foreach entry $worst_paths {
  lassign $entry slack path
  incr number
  set shares [path_shares $path]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    set span -
  } else {
    set span [format %.1f [distance [get_full_name [get_property $start_pin instance]] \
      [get_full_name [get_property $end_pin instance]]]]
  }
  set needed [dict get $shares needed]
  set clock [expr {[dict get $shares skew] + [dict get $shares uncertainty]}]
  emit [format "%2d %+7.1f %7.1f %5d %6d %8s %6.1f %5.1f %6.1f %5.1f %5.1f %5.1f %+7.1f %7.1f" \
    $number $slack $needed [dict get $shares cells] [dict get $shares fanout] $span \
    [dict get $shares cell] [expr {100.0 * [dict get $shares cell] / $needed}] \
    [dict get $shares wire] [expr {100.0 * [dict get $shares wire] / $needed}] \
    $clock [expr {100.0 * $clock / $needed}] [dict get $shares skew] [dict get $shares setup]]
  lappend path_rows [format "%2d %s -> %s" $number $start $end]
  lappend path_rows [format "   launch %.1f ps, capture %.1f ps, pessimism %.1f ps, uncertainty %.1f ps,\
    largest wire %.1f ps, outside %.1f ps" [dict get $shares launch] [dict get $shares capture] \
    [dict get $shares pessimism] [dict get $shares uncertainty] [dict get $shares worst_wire] \
    [dict get $shares outside]]
}
emit ""
foreach row $path_rows {
  emit $row
}

# Write the summary and the endpoint list
file mkdir $::env(PROBE_DIR)
set out [open $::env(PROBE_DIR)/probe.txt w]
puts $out [join $lines "\n"]
close $out
set out [open $::env(PROBE_DIR)/failing_endpoints.txt w]
puts $out [format "%9s  %-16s %-16s %s" "slack ps" stage unit "startpoint -> endpoint"]
foreach row [lsort -real -index 0 $endpoint_rows] {
  lassign $row slack stage unit start end
  puts $out [format "%+9.1f  %-16s %-16s %s -> %s" $slack $stage $unit $start $end]
}
close $out
puts "probe: [llength $lines] lines written to $::env(PROBE_DIR)/probe.txt"

# Write the ten worst paths in full
set out $::env(PROBE_DIR)/worst_paths.txt
file delete $out
foreach entry $worst_paths {
  set path [lindex $entry 1]
  set start_pin [get_property $path startpoint]
  set from [expr {[get_property $start_pin is_port] ? $start_pin : [get_property $start_pin instance]}]
  report_checks -path_delay max -from $from -to [get_property $path endpoint] -format full_clock_expanded \
    -fields {input_pin fanout capacitance slew} -digits 1 >> $out
}
puts "probe: ten worst paths written to $out"
