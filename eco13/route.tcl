# Metal-only routing of the patched nets

source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO13_CONNECT_DEF)
set block [ord::get_db_block]

# Read the nets to route
set rerouted [dict create]
set channel [open $::env(ECO13_REROUTED)]
while {[gets $channel name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 460 "Net $name to route is not in the design."
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 461 "Net $name to route still has wiring."
  }
  dict set rerouted $name 1
}
close $channel

# Hold every other wire: its net becomes special and its shapes special wiring, which the router keeps and avoids.
# A net that has wiring here and a wire type that the router would change would otherwise be routed again.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 462 "Holding $held nets with $held_shapes shapes; routing [dict size $rerouted] nets on\
  $::env(ECO13_BOTTOM_LAYER) to $::env(ECO13_TOP_LAYER)."

# Route the patched nets on the layers that the change may use
set_routing_layers -signal $::env(ECO13_BOTTOM_LAYER)-$::env(ECO13_TOP_LAYER)
global_route -verbose
set drc_report $::env(ECO13_REPORTS)/eco13_2_route_drc.rpt
detailed_route -bottom_routing_layer $::env(ECO13_BOTTOM_LAYER) -top_routing_layer $::env(ECO13_TOP_LAYER) \
  -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Stop on any violation or antenna that routing left: no cell may be added to cure one
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $::env(ECO13_REPORTS)/eco13_2_antenna.rpt]
utl::info FLW 463 "Routing left $violations violations and $antennas antenna violations."
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 464 "The patched nets do not route clean; see $drc_report."
}
write_def $::env(ECO13_ROUTED_DEF)
