# Routed timing repair of the ECO

source $::env(ECO_SCRIPTS)/load.tcl
eco_load $::env(RESULTS_DIR)/eco_4_route.odb $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Extract the routed wires and time both corners on them
# This repeats the extraction of the 1.0 ECO stage, because flow/ stays as release 1.0 was signed.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  foreach corner {slow fast} {
    utl::info FLW 440 [format "%s, %s corner: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
extract_routed eco_5_before

# Repair only when the routed design misses its margins
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  utl::info FLW 441 [format "Setup slack %.1f and hold slack %.1f keep their margins, nothing to repair." \
    $setup_slack $hold_slack]
} else {
  utl::info FLW 442 [format "Setup slack %.1f, hold slack %.1f: repairing to %.1f and %.1f." \
    $setup_slack $hold_slack $setup_margin $hold_margin]
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -group_path_count 5 -format end

  # Repair with the cells of the 1.0 layout held as they are, so that only the patch's own
  # cells change and buffers are added. Unheld, the repair resized hold buffers all over the block.
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![string match eco_* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  global_route -start_incremental
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only -verbose
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Legalize with the unchanged start cells locked
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      lappend unchanged $inst
    }
  }
  set locked [eco_lock $unchanged]
  detailed_placement
  eco_unlock $locked
  global_route -end_incremental

  # Route what the repair changed
  set drc_report $::env(REPORTS_DIR)/eco_5_repair_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_5_antenna.rpt] > 0} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
}

# Count what the repair added and resized
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] [[$inst getMaster] getName]"
  }
}
set changed_nets [dict create]
foreach line [concat $added $resized] {
  foreach iterm [[$block findInst [lindex $line 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
set report [open $::env(REPORTS_DIR)/eco_5_repair.rpt w]
puts $report "Nets changed by the repair: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
  puts $report "  $name"
}
puts $report "Cells added by the repair: [llength $added]"
foreach line $added {
  puts $report "  $line"
}
puts $report "Cells resized by the repair: [llength $resized]"
foreach line $resized {
  puts $report "  $line"
}
close $report
utl::info FLW 443 "The repair added [llength $added] cells and resized [llength $resized]."

# Fill the rows again and tie the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed eco_5_after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
