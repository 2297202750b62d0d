# Stage and loop timing for the latency and stage-balance report

set check_name "stage report"
source [file join [file dirname [info script]] stage_timing.tcl]

if {!$routed} {
  puts "stage report: $::env(DEF_FILE) has no routing"
  exit 1
}

# Stores, by the instances of their macros
set stores {
  "line buffer" {u_line_buffer.*}
  "bias store" {u_bias.*}
  "CDF store" {u_cdf.g_quarter*}
  "ternary CDF store" {u_cdf.u_ternary.*}
}

# Port groups with the delay outside the block from the interface specification
set port_groups {
  "pixel inputs" in 355 {s_axis_tdata* s_axis_tuser* s_axis_tvalid}
  "pixel ready" out 355 {s_axis_tready}
  "stream outputs" out 315 {m_axis_tdata* m_axis_tkeep* m_axis_tid* m_axis_tlast m_axis_tvalid}
  "stream ready" in 315 {m_axis_tready}
  "APB inputs" in 2500 {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
  "APB outputs" out 2500 {apb_prdata* apb_pready apb_pslverr}
}

# Registers of the six-cycle loops
# Each step names the registers that launch it and the registers (or macros) that it loads at the end of its
# cycle. A step without registers is a cycle in which the state waits in a memory or bank.
set loops {
  bias "bias read to write-back, with the next pixel's energy and context index" {
    9 {u_context.s08_bias_address*} {u_bias.u_bank_*.u_macro}
    10 {u_bias.u_bank_*.u_macro}
       {u_bias.s10_error* u_bias.s10_correction* u_bias.s10_accumulator* u_bias.s10_count* u_bias.s10_halve*}
    11 {u_bias.s10_error* u_bias.s10_correction* u_bias.s10_accumulator* u_bias.s10_count* u_bias.s10_halve*}
       {u_bias.s11_word* u_bias.s11_last_error*}
    12 {u_bias.s11_word* u_bias.s11_last_error*} {u_bias.u_bank_*.u_macro u_bias.s12_last_error*}
    13 {u_bias.s12_last_error*} {u_context.s07_activity*}
    14 {u_context.s07_activity*} {u_context.s08_bias_address* u_context.fc_s08_energy*}
  }
  CDF "CDF read, adaptation with the pixel's symbol and write-back" {
    9 {u_context.fc_s08_energy* u_context.fc_s08_bctx* u_context.fc_s08_stripe*} {u_cdf.*.u_macro}
    10 {u_cdf.*.u_macro} {u_cdf.s10_cum* u_cdf.s10_count*}
    11 {u_cdf.s10_cum* u_cdf.s10_count*} {u_cdf.s11_cum* u_cdf.s11_count*}
    12 {u_cdf.s11_cum* u_cdf.s11_count* u_bias.fc_s11_remap* u_bias.fc_s11_ternary*} {u_cdf.s12_cum* u_cdf.s12_count*}
    13 {u_cdf.s12_cum* u_cdf.s12_count*} {u_cdf.*.u_macro}
    14 {u_context.s07_activity*} {u_context.fc_s08_energy*}
  }
  range "range and low update with the pixel's interval" {
    13 {u_range_coder.s18_range* u_range_coder.s18_window* u_cdf.s12_low* u_cdf.s12_high*}
       {u_range_coder.s13_low_product_* u_range_coder.s13_high_product_* u_range_coder.s13_window*}
    14 {u_range_coder.s13_low_product_* u_range_coder.s13_high_product_* u_range_coder.s13_window*}
       {u_range_coder.s14_low_offset* u_range_coder.s14_high_offset* u_range_coder.s14_window*}
    15 {u_range_coder.s14_low_offset* u_range_coder.s14_high_offset* u_range_coder.s14_window*}
       {u_range_coder.s15_range1* u_range_coder.s15_zeros* u_range_coder.s15_low_sum*}
    16 {u_range_coder.s15_range1* u_range_coder.s15_zeros* u_range_coder.s15_low_sum*}
       {u_range_coder.s16_range* u_range_coder.s16_product_* u_range_coder.s16_low_shifted* u_range_coder.s16_zeros*}
    17 {u_range_coder.s16_range* u_range_coder.s16_product_* u_range_coder.s16_low_shifted* u_range_coder.s16_zeros*}
       {u_range_coder.s17_range* u_range_coder.s17_window*}
    18 {u_range_coder.s17_range* u_range_coder.s17_window*} {u_range_coder.s18_range* u_range_coder.s18_window*}
  }
  emission "emission state read from the stripe's bank, cuts and write-back" {
    17 {u_range_coder.bank_*}
       {u_range_coder.s17_pending* u_range_coder.s17_count* u_range_coder.s17_align* u_range_coder.s17_held*}
    18 {u_range_coder.s17_pending* u_range_coder.s17_count* u_range_coder.s17_align* u_range_coder.s17_held*
        u_range_coder.s17_chunk*}
       {u_range_coder.s18_pending* u_range_coder.s18_count* u_range_coder.s18_held*}
    19 {u_range_coder.s18_pending* u_range_coder.s18_count* u_range_coder.s18_held*}
       {u_range_coder.s19_pending* u_range_coder.s19_count* u_range_coder.s19_held*}
    20 {u_range_coder.s19_pending* u_range_coder.s19_count* u_range_coder.s19_held*} {u_range_coder.bank_*}
    21 {} {}
    22 {} {}
  }
}

# Budgets of the specification, from the period
# A stage's logic moves by the change of the period over the 5% data derate, and a loop's by six times that. The
# period is rounded to 0.01 ps so that 888.8 ps gives the specification's 520, 600 and 3900 ps exactly.
set core_period [get_property [get_clocks core_clk] period]
set stage_shift [expr {(round($core_period * 100.0) / 100.0 - 888.8) / 1.05}]
set read_budget [expr {520.0 + $stage_shift}]
set macro_input_budget [expr {600.0 + $stage_shift}]
set loop_budget [expr {3900.0 + 6.0 * $stage_shift}]
set loop_budget_ns [string trimright [string trimright [format %.2f [expr {$loop_budget / 1000.0}]] 0] .]

set lines {}
proc emit {{text ""}} {
  lappend ::lines $text
}

# Return the worst path between two sets of pins or cells as {arrival slack launch start end}
# The launch time is the arrival at the start pin: a flop's clock-to-output, a macro's read or a port's input delay.
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  return [list [get_property $path arrival] [get_property $path slack] $launch \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Data inputs of registers and macros, without clocks and the scan pins that only shift uses
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[regexp {/(SI|SE)$} [get_full_name $pin]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Find the registers and macros that match a list of patterns, failing on a pattern that matches none
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] $cell
}
proc named_registers {patterns where} {
  set cells {}
  foreach pattern $patterns {
    set found 0
    foreach name [lsort [dict keys $::register_names]] {
      if {[string match $pattern $name]} {
        lappend cells [dict get $::register_names $name]
        incr found
      }
    }
    if {$found == 0} {
      puts "stage report: no register of the layout matches $pattern ($where)"
      exit 1
    }
  }
  return [lsort -unique $cells]
}

# Header
emit "2. Stage balance"
emit ""
emit "Layout [file tail $::env(DEF_FILE)], routed, parasitics extracted and read back. Slow corner, functional"
emit [format "constraints, ideal clocks, core_clk period %.1f ps. Delays count from the launching clock edge." \
  $core_period]
emit ""

# Stage table, as the stage-balance check judges it
set stages [stage_registers]
set worst [stage_worst_paths $stages]
lassign [slowest_stage $worst] slowest_stage slowest
set floor [expr {0.8 * $slowest}]
set misses [stage_table emit $stages $worst $slowest $floor share]
emit ""
emit [format "Slowest judged stage s%s at %.1f ps, every judged stage must reach %.1f ps (80%%), %d short." \
  $slowest_stage $slowest $floor $misses]
emit "Set aside, and timed below against their own budgets:"
dict for {stage reason} $aside {
  emit "  s$stage $reason"
}
emit ""

# Find the macros of each store
set store_macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set owner ""
  foreach {store pattern} $stores {
    if {[string match $pattern $name]} {
      set owner $store
      break
    }
  }
  if {$owner eq ""} {
    puts "stage report: macro $name belongs to no store"
    exit 1
  }
  dict lappend store_macros $owner [get_cells $name]
}

# Stages after a macro read
emit "After a macro read (budget [format %.0f $read_budget] ps of logic after the read)"
emit [format "%-18s %7s %8s %8s %9s  %s" store "read ps" "path ps" "logic ps" "margin ps" "worst path"]
foreach {store pattern} $stores {
  if {![dict exists $store_macros $store]} {
    puts "stage report: no macro of the $store"
    exit 1
  }
  set figures [worst_path -from [dict get $store_macros $store]]
  if {$figures eq ""} {
    puts "stage report: no constrained path starts at the $store"
    exit 1
  }
  lassign $figures arrival slack launch start end
  set logic [expr {$arrival - $launch}]
  emit [format "%-18s %7.1f %8.1f %8.1f %+9.1f  %s -> %s" $store $launch $arrival $logic \
    [expr {$read_budget - $logic}] $start $end]
}
emit ""

# Stages into a macro input
emit "Into a macro input (budget [format %.0f $macro_input_budget] ps of logic after the launching register)"
emit [format "%-18s %7s %8s %8s %9s  %s" store "clk-q" "path ps" "logic ps" "margin ps" "worst path"]
foreach {store pattern} $stores {
  set figures [worst_path -to [data_pins [dict get $store_macros $store]]]
  if {$figures eq ""} {
    puts "stage report: no constrained path ends at the $store"
    exit 1
  }
  lassign $figures arrival slack launch start end
  set logic [expr {$arrival - $launch}]
  emit [format "%-18s %7.1f %8.1f %8.1f %+9.1f  %s -> %s" $store $launch $arrival $logic \
    [expr {$macro_input_budget - $logic}] $start $end]
}
emit ""

# Port stages
# An input's time inside the block starts at the port's arrival, which holds the outside delay and the driving
# cell. The budget is what the timer leaves inside: the period less the outside delay, the uncertainty and, at a
# register, its setup.
emit "Port stages (budget: the period less the interface specification's outside delay, uncertainty and setup)"
emit [format "%-15s %3s %10s %8s %9s %9s  %s" ports dir "outside ps" "delay ps" "budget ps" "margin ps" "worst path"]
foreach {group direction outside patterns} $port_groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "stage report: no port of the $group"
    exit 1
  }
  if {$direction eq "in"} {
    set figures [worst_path -from $ports]
  } else {
    set figures [worst_path -to $ports]
  }
  if {$figures eq ""} {
    puts "stage report: no constrained path at the $group"
    exit 1
  }
  lassign $figures arrival slack launch start end
  if {$direction eq "in"} {
    set delay [expr {$arrival - $launch}]
  } else {
    set delay $arrival
  }
  emit [format "%-15s %3s %10.1f %8.1f %9.1f %+9.1f  %s -> %s" $group $direction $outside $delay \
    [expr {$delay + $slack}] $slack $start $end]
}
emit ""

# Six-cycle loops
emit "3. Six-cycle loops"
emit ""
emit "Each step is timed from the registers that launch it to the registers or macros that it loads, and shows its"
emit "worst path. The loop's slack is the sum of its six steps' slacks, which is six periods less the arrivals,"
emit "setups and uncertainty of its steps, so a cycle in which the state waits counts one whole period. The logic"
emit "sum (arrivals less clock-to-output or read) is set against the specification's loop budget of $loop_budget_ns ns."
foreach {loop title steps} $loops {
  emit ""
  emit "$loop loop: $title"
  emit [format "%5s %8s %8s %9s  %s" cycle "path ps" "logic ps" "slack ps" "worst path, then the registers loaded"]
  set loop_slack 0.0
  set loop_logic 0.0
  set cycles 0
  foreach {cycle launchers loaded} $steps {
    incr cycles
    if {[llength $loaded] == 0} {
      emit [format "%5d %8s %8s %9.1f  the state waits" $cycle - - $core_period]
      set loop_slack [expr {$loop_slack + $core_period}]
      continue
    }
    set from [named_registers $launchers "$loop loop, cycle $cycle"]
    set to [named_registers $loaded "$loop loop, cycle $cycle"]
    set figures [worst_path -from $from -to [data_pins $to]]
    if {$figures eq ""} {
      puts "stage report: no constrained path in the $loop loop's cycle $cycle"
      exit 1
    }
    lassign $figures arrival slack launch start end
    set logic [expr {$arrival - $launch}]
    set loop_slack [expr {$loop_slack + $slack}]
    set loop_logic [expr {$loop_logic + $logic}]
    emit [format "%5d %8.1f %8.1f %9.1f  %s -> %s" $cycle $arrival $logic $slack $start $end]
    emit [format "%5s %8s %8s %9s  loads %s" "" "" "" "" [join $loaded " "]]
  }
  if {$cycles != 6} {
    puts "stage report: the $loop loop has $cycles steps, not six"
    exit 1
  }
  emit [format "loop slack %+.1f ps against six periods (%.1f ps), logic %.1f ps against %.0f ps (margin %+.1f ps)" \
    $loop_slack [expr {6 * $core_period}] $loop_logic $loop_budget [expr {$loop_budget - $loop_logic}]]
}

# Write the timing part of the report
set out [open $::env(REPORT_PART) w]
foreach line $lines {
  puts $out $line
}
close $out
puts "stage report: [llength $lines] lines written to $::env(REPORT_PART)"
