# Global routing capacity

# Keep a fifth of the M6 and M7 tracks in reserve for detailed routing rather
# than a quarter. Their straps already take about 8% of the tracks, so every
# layer from M2 to M7 keeps about the same share free.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.20
