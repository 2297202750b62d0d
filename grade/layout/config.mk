# lic_engine 1.25 GHz grade layout settings

# Start from release 1.0's settings, which give 1.1's outline, pins, macros and bump grid

GRADE_LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_LAYOUT_SCRIPTS)/../../flow/config.mk

# Constraints at 800 ps
export SDC_FILE = $(GRADE_LAYOUT_SCRIPTS)/../constraints/lic_engine.func.sdc

# Pins exactly where release 1.1 has them, from its routed layout, in place of the pin placer's choice
export FOOTPRINT_TCL = $(GRADE_LAYOUT_SCRIPTS)/pins.tcl
export IO_CONSTRAINTS =
