# Simulator commands of release 1.5

# RTL run in four states with the design's assertions live; an $error or a failed assertion gives exit 1
sim_assertions = $(SIM) sim -f $(1) --top $(2)
