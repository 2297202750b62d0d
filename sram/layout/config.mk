# lic_engine release 1.6 layout settings

# Start from release 1.4's settings: its outline, pins, clock gates, spares, grid and bump grid
SRAM_LAYOUT_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SRAM_LAYOUT_SCRIPTS)/../../lp/layout/config.mk

# Libraries: the CDF store's two 64x256 SRAMs in place of the four quarter files
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Outline
#
# The L stays release 1.4's, which release 1.0's frozen netlist sized at the
# starting utilization of 53%. The seven macros of release 1.6 take 16,941.0
# um2 of it (LEF outlines) in place of the nine macros' 14,765.1 um2, so that
# netlist's 4,376.9 um2 of cells and these macros fill 59.0% of the 36,111 um2
# L. The floorplan check holds that share to 53% and reports the miss, which
# signoff/pending lists as utilization-1.6.
export FROZEN_MACRO_AREA = 16941.0
export FLOORPLAN_LISTED_MISSES = frozen_utilization

# Floorplan: release 1.4's tall pairs and ternary CDF, and the two CDF banks
# facing each other at the top of the north arm, placed by a patched copy of
# the macro script in the layout folder
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/macros.tcl
