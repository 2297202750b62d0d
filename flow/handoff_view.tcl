# Hand-off timing view of one corner

read_db $::env(ODB_FILE)
foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}

# Time the routed clock tree: the constraints propagate the clocks once the tree is built, and the view's arcs
# then carry the tree's latency.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(HANDOFF_DIR)/lic_engine.spef

# Write the view with this corner alone loaded, so that its delays are its own
write_timing_model -library_name lic_engine_$::env(VIEW_CORNER) $::env(HANDOFF_DIR)/lic_engine_$::env(VIEW_CORNER).lib
