# wsg_slice_lanes2 flow settings, on top of the four-lane ones

# Floorplan
# The outline is frozen from the cell and tap area, without fill, of the
# routed layout at RTL freeze (6,110 um2 of cells and 106 um2 of taps at the
# plan's estimate of 5,800 um2). It must be set before the four-lane
# settings are read, since they size the outline from it.
export PLACED_CELL_AREA ?= 6216

include $(dir $(DESIGN_CONFIG))config.mk

# Design
export DESIGN_NAME = wsg_slice_lanes2
export DESIGN_NICKNAME = wsg_slice_lanes2

# Floorplan
export MACRO_PLACEMENT_TCL = $(WSG_ROOT)/flow/lanes2_macros.tcl
export POST_MACRO_PLACE_TCL = $(WSG_ROOT)/flow/lanes2_regions.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(WSG_ROOT)/flow/lanes2_pins.tcl
# pins where release 1.2 has them
export WSG_RELEASED_LEF = $(WSG_ROOT)/views/released/wsg_slice_lanes2-1.2.lef
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(WSG_ROOT)/flow/lanes2_ports.tcl
export POST_GLOBAL_PLACE_TCL = $(WSG_ROOT)/flow/lanes2_place.tcl
# spare groups of seven cells, about 1% of the cell count
export WSG_SPARE_GROUPS = 60

# Clock tree
export PRE_CTS_TCL = $(WSG_ROOT)/flow/lanes2_cts_before.tcl
export POST_CTS_TCL = $(WSG_ROOT)/flow/lanes2_cts_after.tcl
