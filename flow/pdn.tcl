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

# Put three M9 straps of each rail under every column of the chip's bumps, so
# that a bump lands on 6 um of its rail. The straps stay at the deck's maximum
# width of 2 um. M8 straps are at the same maximum, 1.24 um apart, above the
# wide-wire spacing.
set bump_pitch $::env(BUMP_PITCH)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.24 -pitch 6.48 -offset 2.0 \
  -snap_to_grid
foreach net {VDD VSS} column {0.25 0.75} {
  foreach shift {-6.4 0.0 6.4} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $bump_pitch \
      -offset [expr {$column * $bump_pitch + $shift}] -nets $net
  }
}
# Fill the gaps between the columns with VDD, the rail that feeds the register
# files from further away
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch [expr {$bump_pitch / 2}] -offset 0.0 -nets VDD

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
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.5 \
  -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch 0.078
