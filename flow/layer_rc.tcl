# Chip grid resistance

# Give M8 and M9 the resistance that sign-off takes for them. The platform
# leaves them at zero, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
