# lic_engine release 1.5 layout settings

# Outline
#
# The L keeps the specification's proportions and is sized from what must fit
# (the block specification, "Floorplan of release 1.5"). The bias pair stands
# under the notch, so 0.8 H holds its 166.6 um with rows above it, and the
# width holds both tall pairs (2 x 56.86 um) with the centre column between
# them. The die box stays under 34,000 um2: W = 2,717 sites, H = 815 rows,
# notch 815 sites by 163 rows, die 151.038 x 224.370 um (33,888 um2). Release
# 1.0's settings derive the die and the core from these four figures, so they
# override its own.
override CORE_WIDTH = 146.718
override CORE_HEIGHT = 220.050
override NOTCH_WIDTH = 44.010
override NOTCH_HEIGHT = 44.010

# Start from release 1.4's settings: its clock gates, spares, grid and bump grid
COMPACT_LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(COMPACT_LAYOUT_SCRIPTS)/../../lp/layout/config.mk

# The frozen netlist's 4,376.9 um2 of cells and 14,765.1 um2 of macros fill
# 63.07% of this 30,348 um2 L. The floorplan check holds that share to the
# starting utilization of 53% and reports the miss, which signoff/pending lists
# as utilization-1.5.
export FLOORPLAN_LISTED_MISSES = frozen_utilization

# Floorplan: release 1.0's tall pairs, the CDF files in one row above them,
# and release 1.4's pins moved along their edges
export MACRO_PLACEMENT_TCL = $(COMPACT_LAYOUT_SCRIPTS)/macros.tcl
export FOOTPRINT_TCL = $(COMPACT_LAYOUT_SCRIPTS)/pins.tcl
