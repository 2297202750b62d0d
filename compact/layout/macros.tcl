# Macro placement of release 1.5

# Place the line-buffer and bias pairs as release 1.0 does. In this outline
# release 1.0's CDF stack would hang beside the bias pair, inside its halo,
# so the CDF files are placed again below.
source [file normalize [file join [file dirname [info script]] .. .. flow macros.tcl]]

# Put the CDF files in one row just above the tall pairs' halos, where the
# chip's VSS bump row runs through them and a VDD bump row lies on either
# side. From west to east: the two back-to-back pairs of quarters, then the
# ternary CDF with its pins west, so that three channels serve all five pin
# sides. Each channel gets nine sites more than the tall pairs', since the
# sites and the ternary's track phase round its origin west. The width left
# over goes to the rows between the ternary CDF and the notch, which the
# packer and the compressed port share.
foreach inst [concat $quarters $ternary] {
  $inst setPlacementStatus NONE
}
set tall_top 0.0
foreach inst [concat $line_buffer $bias] {
  set tall_top [expr {max($tall_top, [[$inst getBBox] yMax] / double($units))}]
}
set y [expr {$tall_top + 2 * $halo_y}]
set row_channel [expr {$channel + 9 * $site_width}]
set pair_width [expr {2 * $quarter_width + $obstruction_gap + $site_width}]
set row_width [expr {3 * $row_channel + 2 * $pair_width + [macro_width $ternary]}]
if {$row_width > $notch_x - $core_x0} {
  utl::error FLW 383 [format "The CDF row needs %.2f um, more than the north arm's width." $row_width]
}
set x [expr {$core_x0 + $row_channel}]
foreach {west east} $quarters {
  place_on_grid $west $x $y R0 up
  set west_edge [expr {[[$west getBBox] xMax] / double($units)}]
  place_on_grid $east [expr {$west_edge + $obstruction_gap + $site_width}] $y MY up
  set x [expr {[[$east getBBox] xMax] / double($units) + $row_channel}]
}
place_on_grid $ternary $x $y R0 up
