# lic_engine release 1.4 layout settings

# Start from the grade's settings, which give release 1.3's outline, pins, macros and bump grid
LP_LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LP_LAYOUT_SCRIPTS)/../../grade/layout/config.mk

# Clock tree: the grade's spares and a spare clock gate in some of their groups, then the preparation with the
# macro clock gates taken off the tree builder. After the tree each gate stands at its macro's clock pin, fed from
# the net of the nearest register's leaf buffer, where release 1.3 has a buffer.
export PRE_CTS_TCL = $(LP_LAYOUT_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(LP_LAYOUT_SCRIPTS)/cts_post.tcl
export LP_SPARE_GATE_EVERY = 4
export LP_MACRO_GATE = ICGx5_ASAP7_75t_SL
