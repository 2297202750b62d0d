# Hand-off abstract, netlist and parasitics

read_db $::env(ODB_FILE)
set views $::env(HANDOFF_DIR)

# Write the abstract with the L outline and the occupied layers
write_abstract_lef -bloat_occupied_layers $views/lic_engine.lef

# Write the netlist with the scan chains
write_verilog $views/lic_engine.v

# Extract and write the parasitics
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/lic_engine.spef
