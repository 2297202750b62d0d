# Scan enable tree

# Rebuild the buffers behind the scan_en port buffer as a balanced tree: the
# enable pins are cut by location into clusters of 24 under a BUFx4f, and the
# buffers of each level into clusters of 12 under a BUFx8, up to the port
# buffer. The placement's repair leaves a chain some 14 buffers deep.
# Uses the walk and split procedures of clone.tcl.
global clone_leaves clone_repeaters clone_ports
set block [ord::get_db_block]
set port_buffer ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if {[clone_is_repeater [$iterm getInst]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 360 "scan_en has no port buffer."
}
set root_net [[clone_output $port_buffer] getNet]

# Collect the enable pins and take the old repeaters out
set clone_leaves {}
set clone_repeaters {}
set clone_ports {}
clone_walk $root_net 0
foreach leaf $clone_leaves {
  if {[lindex $leaf 1] != 0} {
    utl::error FLW 361 "An enable pin takes scan_en inverted."
  }
  [lindex $leaf 0] disconnect
}
foreach repeater [lsort -unique $clone_repeaters] {
  set output [clone_output $repeater]
  if {[$output getNet] ne "NULL"} {
    set old [$output getNet]
    $output disconnect
    odb::dbNet_destroy $old
  }
  odb::dbInst_destroy $repeater
}

# Build the tree from the leaves up
set loads [lmap leaf $clone_leaves {list [lindex $leaf 0] 0 {*}[clone_center [lindex $leaf 0]]}]
set level 0
set cluster_size 24
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
while {[llength $loads] > 12} {
  set next {}
  set index 0
  foreach group [clone_split $loads $cluster_size] {
    # Name the buffer and its net apart: a netlist cannot hold a cell and a wire of one name
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      [lindex $load 0] connect $net
    }
    clone_place $buffer [clone_centroid $group]
    set input [$buffer findITerm A]
    lappend next [list $input 0 {*}[clone_centroid $group]]
    incr index
  }
  utl::info FLW 362 "Scan enable level $level: $index buffers over [llength $loads] loads."
  set loads $next
  incr level
  set cluster_size 12
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
}
foreach load $loads {
  [lindex $load 0] connect $root_net
}
