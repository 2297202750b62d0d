# lic_engine release 1.5 layout settings

# Start from release 1.4's settings: its clock gates, spares, pins table, grid and bump grid
COMPACT_LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_LAYOUT_SCRIPTS)/../../lp/layout/config.mk

# Outline
#
# The L keeps the specification's proportions and is sized from what must fit
# (the block specification, "Floorplan of release 1.5"). The bias pair stands
# under the notch, so 0.8 H holds its 166.6 um with rows above it, and the
# width holds both tall pairs (2 x 56.86 um) with the centre column between
# them. The die box stays under 34,000 um2: W = 2,717 sites, H = 815 rows,
# notch 815 sites by 163 rows, die 150.878 x 224.370 um (33,852 um2).
CORE_WIDTH = 146.718
CORE_HEIGHT = 220.050
NOTCH_WIDTH = 44.010
NOTCH_HEIGHT = 44.010

die_x1 := $(shell awk 'BEGIN { printf "%.3f", $(CORE_WIDTH) + 2 * $(CORE_MARGIN) }')
die_y1 := $(shell awk 'BEGIN { printf "%.3f", $(CORE_HEIGHT) + 2 * $(CORE_MARGIN) }')
die_xn := $(shell awk 'BEGIN { printf "%.3f", $(die_x1) - $(NOTCH_WIDTH) }')
die_yn := $(shell awk 'BEGIN { printf "%.3f", $(die_y1) - $(NOTCH_HEIGHT) }')
core_x1 := $(shell awk 'BEGIN { printf "%.3f", $(CORE_MARGIN) + $(CORE_WIDTH) }')
core_y1 := $(shell awk 'BEGIN { printf "%.3f", $(CORE_MARGIN) + $(CORE_HEIGHT) }')
core_xn := $(shell awk 'BEGIN { printf "%.3f", $(core_x1) - $(NOTCH_WIDTH) }')
core_yn := $(shell awk 'BEGIN { printf "%.3f", $(core_y1) - $(NOTCH_HEIGHT) }')
export DIE_AREA = 0 0 $(die_x1) 0 $(die_x1) $(die_yn) $(die_xn) $(die_yn) $(die_xn) $(die_y1) 0 $(die_y1)
export CORE_AREA = $(CORE_MARGIN) $(CORE_MARGIN) $(core_x1) $(CORE_MARGIN) $(core_x1) $(core_yn) $(core_xn) $(core_yn) \
                   $(core_xn) $(core_y1) $(CORE_MARGIN) $(core_y1)

# The frozen netlist's share of this L follows from the outline; the placed
# check holds it there
export TARGET_UTILIZATION = 63

# Floorplan: release 1.0's tall pairs, the CDF files in one row along the top
# of the north arm, and release 1.4's pins moved along their edges
export MACRO_PLACEMENT_TCL = $(COMPACT_LAYOUT_SCRIPTS)/macros.tcl
export FOOTPRINT_TCL = $(COMPACT_LAYOUT_SCRIPTS)/pins.tcl
