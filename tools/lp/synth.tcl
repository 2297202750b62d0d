# lic_engine synthesis, release 1.4

set top lic_engine
set threads 1
set libraries {}
set includes {}
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -out { set out_dir [lindex $argv [incr index]] }
        -sdc { set sdc_file [lindex $argv [incr index]] }
        -threads { set threads [lindex $argv [incr index]] }
        -top { set top [lindex $argv [incr index]] }
        -lib { lappend libraries [lindex $argv [incr index]] }
        -I { lappend includes -include [lindex $argv [incr index]] }
        default { lappend sources $word }
    }
}
file mkdir $out_dir
set_thread_count $threads
puts "synth: $top from [llength $sources] files into $out_dir"

# Read the slow corner in every Vt flavour, macros last
foreach library $libraries {
    read_liberty $library
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Keep to the platform's cells and to flops with a scan twin
# DFFHQNx1 to x3 become SDFHx1 to x3 when scan is inserted after the floorplan, so every other register cell
# is barred. ICG cells are barred from inference, because inferred gates land on pipeline registers that move in
# nearly every cycle. The RTL instantiates each clock gate through its wrapper lic_clock_gate instead, on the
# registers and macros that the power pricing chose.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Leave timing margin for layout
# Data paths get 5% more delay than the constraints' derate, for what placement and repair lose. SLVT costs no
# more than other flavours here, and the share it takes is checked below against the 32% limit.
set_layout_estimate -figures {derate 0.05 leak_price 0}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
read_rtl -top $top {*}$includes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates
# Synthesis removes a gate whose enable it finds constant unless the gate is dont_touch. Every gate is the cell
# u_icg of the wrapper lic_clock_gate.
set gate_cells [get_cells -hierarchical *u_icg]
set instantiated_gates [llength $gate_cells]
if {$instantiated_gates} {
    set_dont_touch $gate_cells
}

# Synthesize
synthesize -effort high -tries 2 -stages $out_dir/stages

# Report
report_results
report_results > $out_dir/$top.results.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_count 10 > $out_dir/$top.paths.txt
report_checks -path_count 1000 -format end > $out_dir/$top.endpoints.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_check_types > $out_dir/$top.checks.txt

# Record the clock gate of each register
write_register_record $out_dir/$top.registers.tsv

# Count cells by Vt flavour
set count [dict create R 0 L 0 SL 0 other 0 macro 0]
set area [dict create R 0.0 L 0.0 SL 0.0 other 0.0 macro 0.0]
set flops 0
set gates 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        set flavour [expr {[get_property $cell is_macro] ? "macro" : "other"}]
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [get_property $cell area]}]
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
}
set cells 0
set cell_area 0.0
foreach flavour {R L SL other} {
    incr cells [dict get $count $flavour]
    set cell_area [expr {$cell_area + [dict get $area $flavour]}]
}

set summary [open $out_dir/$top.summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "%-16s %8s %8s %12s" flavour cells share "area um2"]
    foreach {flavour label} {R RVT L LVT SL SLVT other other} {
        set share [expr {$cells ? 100.0 * [dict get $count $flavour] / $cells : 0.0}]
        puts $channel [format "%-16s %8d %7.1f%% %12.1f" $label [dict get $count $flavour] $share [dict get $area $flavour]]
    }
    puts $channel [format "%-16s %8d %8s %12.1f" "standard cells" $cells "" $cell_area]
    puts $channel [format "%-16s %8d %8s %12.1f" macros [dict get $count macro] "" [dict get $area macro]]
    puts $channel [format "%-16s %8d" flops $flops]
    puts $channel [format "%-16s %8d" "clock gates" $gates]
    puts $channel [format "%-16s %8.1f ps" "unbuffered slack" [worst_slack -max]]
}
close $summary

# Check the clock gates, the SLVT share, and write the netlist
if {$gates != $instantiated_gates} {
    puts "ERROR: the netlist has $gates clock gates, but the RTL instantiates $instantiated_gates"
    exit 1
}
set slvt_limit 32.0
set slvt_share [expr {$cells ? 100.0 * [dict get $count SL] / $cells : 0.0}]
if {$slvt_share > $slvt_limit} {
    puts "ERROR: SLVT cells are [format %.1f $slvt_share]% of all cells, over the limit of $slvt_limit%"
    exit 1
}
write_netlist $out_dir/$top.v
