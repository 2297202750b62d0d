# Clock tree preparation

# Split the select and advance registers by their placed sinks, give
# scan_en a balanced tree, then buffer and legalize the new nets
source [file join [file dirname [info script]] clone.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
write_db $::env(RESULTS_DIR)/3_6_clone.odb
write_def $::env(RESULTS_DIR)/3_6_clone.def

# Price clock wires as M5 rather than as the platform's average layer
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree builder, which would balance them
# on a tree of their own. Each is hung on the register tree once it is built.
global macro_clock_pins
set macro_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 340 "Took [llength $macro_clock_pins] macro clock pins off the clock tree."
