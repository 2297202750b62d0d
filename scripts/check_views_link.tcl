# Link of the hand-off netlist

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST_FILE)
if {[catch {link_design lic_engine} message]} {
  puts "views link: FAIL, the netlist does not link: $message"
  exit 1
}

# Count the instances of each master
set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
  dict incr instances [[$inst getMaster] getName]
}

# Find the masters without a timing model, which only fillers, decaps and taps may be
set physical 0
set untimed {}
dict for {master count} $instances {
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    continue
  }
  if {[[[ord::get_db] findMaster $master] getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical $count
  } else {
    lappend untimed "$master ($count)"
  }
}

set total [llength [$block getInsts]]
puts "views link: $total instances of [dict size $instances] masters, every master in the kit's or the macros' LEF"
puts "views link: [expr {$total - $physical}] with a Liberty cell, $physical fillers, decaps and taps without one,\
  [llength $untimed] other masters without one[expr {[llength $untimed] ? ": [join $untimed {, }]" : ""}]"

# Read the abstract and both timing views as a parent would
set views [file dirname $::env(NETLIST_FILE)]
read_lef $views/lic_engine.lef
set master [[ord::get_db] findMaster lic_engine]
set lef_pins [llength [$master getMTerms]]
set timed {}
foreach corner {slow fast} {
  read_liberty $views/lic_engine_$corner.lib
  set cell [get_lib_cells lic_engine_$corner/lic_engine]
  lappend timed "$corner [llength [get_lib_pins -of_objects $cell]]"
}
puts "views read: the abstract has $lef_pins pins, the timing views [join $timed { and }] pins"

if {[llength $untimed] > 0} {
  puts "views link: FAIL"
  exit 1
}
puts "views link: PASS"
