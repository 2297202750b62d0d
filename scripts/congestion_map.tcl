# Congestion map of a global route

# Read the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MAP_DEF)

# Route with the flow's layers and reserves, then write each gcell's usage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.20
global_route -allow_congestion
gui::dump_heatmap Routing $::env(MAP_FILE)
