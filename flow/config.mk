# lic_engine layout settings

export DESIGN_NAME = lic_engine
export DESIGN_NICKNAME = lic_engine
export PLATFORM = asap7

LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Constraints
export SDC_FILE ?= $(LAYOUT_SCRIPTS)/../constraints/lic_engine.func.sdc

# Libraries
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT SLVT
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS ?= $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                     $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Outline
#
# The outline is frozen at the RTL freeze and handed to integration as it is,
# whatever later netlists measure. The core is an L: a box of width W and
# height 1.5 W less a northeast notch of 0.3 W by 0.2 H, so the L covers
# 0.94 W H. The frozen netlist fills 53% of it:
#   synthesized cells  4,376.9 um2 (30,498 cells)
#   macros            14,765.1 um2 (LEF outlines of the nine macros)
#   L = 19,142.0 / 0.53 = 36,117 um2, W = sqrt(36,117 / 1.41) = 160.05 um
# W and the notch width are rounded to whole sites (0.054 um), H and the notch
# height to whole rows (0.27 um): W = 2,964 sites, H = 889 rows, notch 889
# sites by 178 rows. The L is then 36,111 um2 and the frozen netlist fills
# 53.01% of it. The die adds CORE_MARGIN on every edge, also along the notch,
# and its box is 164.376 x 244.350 um (40,165 um2).
FROZEN_CELL_AREA = 4376.9
FROZEN_MACRO_AREA = 14765.1
CORE_WIDTH = 160.056
CORE_HEIGHT = 240.030
NOTCH_WIDTH = 48.006
NOTCH_HEIGHT = 48.060
CORE_MARGIN = 2.160

# The die is a polygon, so the notch has no rows, no grid and no routing.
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
export TARGET_UTILIZATION = 53
export FROZEN_CELL_AREA FROZEN_MACRO_AREA

# Floorplan
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(LAYOUT_SCRIPTS)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_CHANNEL = 16.2
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS)/layer_rc.tcl

# Supply bumps assumed for the static IR drop, each rail on its own square grid
export BUMP_PITCH = 50
export BUMP_SIZE = 16

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_FILE ?= $(WORK_HOME)/scan_chains.txt
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
#
# The tree is built of BUFx12f in SLVT and may spend at most 30 ps of skew,
# the skew that the stage budget allows. Hold is repaired to 20 ps at the fast
# corner: routing took about 6 ps of it (runs/route_6.rst), and a block's hold
# reads 4 to 6 ps worse in the chip's flat timing than alone.
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/cts_post.tcl
export SCAN_CHAIN_FINAL_FILE ?= $(WORK_HOME)/scan_chains.final.txt
export LAYOUT_SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -max_skew 30
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/grt_pre.tcl

# Routed repair: the ECO stage repairs on extracted wires when the worst
# setup or hold slack falls below these margins
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 8
