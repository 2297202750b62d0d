# Simulator commands of release 1.6

# RTL run in four states on one thread with the design's assertions live; an $error or a failed assertion gives exit 1
sim_assertions_1_6 = $(SIM) sim --threads 1 -f $(1) --top $(2)
