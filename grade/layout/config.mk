# lic_engine 1.25 GHz grade layout settings

# Start from release 1.0's settings, which give 1.1's outline, pins, macros and bump grid

GRADE_LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_LAYOUT_SCRIPTS)/../../flow/config.mk

# Constraints at 800 ps
export SDC_FILE = $(GRADE_LAYOUT_SCRIPTS)/../constraints/lic_engine.func.sdc

# Pins exactly where release 1.1 has them, from its routed layout, in place of the pin placer's choice
export FOOTPRINT_TCL = $(GRADE_LAYOUT_SCRIPTS)/pins.tcl
export IO_CONSTRAINTS =

# Clock tree: spare cells first, then release 1.0's preparation. One group of nine spares and a tie cell for every
# GRADE_SPARE_PITCH squared of rows in each arm, and GRADE_SPARE_NEAR groups among each of the CDF store's and the
# range coder's cells, which gives about 1% of the cells.
export PRE_CTS_TCL = $(GRADE_LAYOUT_SCRIPTS)/cts_pre.tcl
export GRADE_SPARE_PITCH = 24
export GRADE_SPARE_NEAR = 4
