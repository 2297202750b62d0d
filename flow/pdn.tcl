# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5 to M7, chip grid on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps stand 1.35 um apart, so that the thin rails carry a cell's
# current at most about 0.7 um. At 2.7 um a dense part of the predictor
# dropped 3.3% at placement.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0 \
  -snap_to_grid

# Put one M9 strap of each rail under every column of the chip's bumps, as wide
# as a bump, so that a bump lands on its strap over its whole width. The VDD
# column at the notch's west edge overhangs the notch above it, so the north
# arm gets a narrower VDD strap under that column's inner half. M8 straps are
# at the layer's maximum width, 1 um apart, which the wide-wire spacing needs.
lassign $::env(CORE_AREA) core_x0 - - - - - notch_x -
set bump_pitch $::env(BUMP_PITCH)
set bump_size $::env(BUMP_SIZE)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 2.0 \
  -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width $bump_size -pitch $bump_pitch \
  -offset [expr {0.25 * $bump_pitch}] -nets VDD
add_pdn_stripe -grid core -layer M9 -width $bump_size -pitch $bump_pitch \
  -offset [expr {0.75 * $bump_pitch}] -nets VSS
set notch_column [expr {$core_x0 + (round(($notch_x - $core_x0) / $bump_pitch - 0.25) + 0.25) * $bump_pitch}]
set inner_left [expr {$notch_column - $bump_size / 2}]
set inner_right [expr {floor(($notch_x - 0.02) * 100) / 100}]
add_pdn_stripe -grid core -layer M9 -width [expr {$inner_right - $inner_left}] -pitch $bump_pitch \
  -number_of_straps 1 -offset [expr {($inner_left + $inner_right) / 2 - $core_x0}] -nets VDD

# Join the layers. Vias above M6 get a wider cut pitch, since the default
# arrays break the kit's cut spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each macro's M4 supply pins to the core grid's M8 through M5 to M7
# straps over the macro. The register files are narrower than the core's M7
# pitch, so the macro grid brings its own M7. Its halo stays inside the rows'
# halo, so that the rails next to a macro still meet the core straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.5 \
  -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
