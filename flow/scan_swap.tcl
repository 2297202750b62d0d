# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each plain flop for the scan flop of the same edge, drive and Vt. The
# kit's scan flops have only QN, like the plain flops that synthesis uses, so
# the polarity stays. The master can't be swapped in place, since the scan
# flop has more pins: a new instance takes the old one's name and nets.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavor]} {
    if {[regexp {^DFF} $master]} {
      lappend kept [$inst getName] $master
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 310 "No scan flop SDF${edge}x${drive}_$flavor for [$inst getName]."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 311 "Swapped $swapped flops for scan flops."

# Stop on a plain flop with a Q output, whose scan twin would invert it. A
# flop with an asynchronous set or reset has no scan twin in the kit and
# stays outside the chains.
foreach {name master} $kept {
  if {[regexp {^DFF[HL]Qx} $master]} {
    utl::error FLW 312 "No scan flop of the same polarity for $name ($master)."
  }
  utl::warn FLW 313 "$name ($master) stays outside the scan chains."
}

# Tie the test enable of every clock gate to scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    utl::warn FLW 314 "Clock gate [$inst getName] takes SE from scan_en now."
    $enable disconnect
    $enable connect $scan_enable
  }
  incr gates
}
utl::info FLW 315 "$gates clock gates take scan_en."

global_connect
