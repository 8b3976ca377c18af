# wsg_slice flow settings

# Design
export DESIGN_NAME = wsg_slice
export DESIGN_NICKNAME = wsg_slice
export PLATFORM = asap7
export WSG_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES = $(sort $(wildcard $(WSG_ROOT)/rtl/*.sv))
export SDC_FILE = $(WSG_ROOT)/constraints/flow.sdc
export WSG_FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(WSG_ROOT)/flow/rc.tcl

# Floorplan
# The outline is a 3:2 core holding the placed cells (taps included) and 17
# SRAMs of 702.24 um2 at 62% utilization, snapped to sites and rows, with a
# margin of four rows all round for the pins. PLACED_CELL_AREA is the cell
# and tap area of the routed layout at RTL freeze, without fill.
export PLACED_CELL_AREA ?= 8450
export CORE_MARGIN_UM = 1.08
CORE_SIZE := $(shell awk 'BEGIN { \
    core = ($(PLACED_CELL_AREA) + 11938.08) / 0.62; \
    width = sqrt(1.5 * core); \
    printf "%.3f %.3f", int(width / 0.054 + 0.5) * 0.054, int(width / 1.5 / 0.27 + 0.5) * 0.27 }')
CORE_WIDTH = $(word 1,$(CORE_SIZE))
CORE_HEIGHT = $(word 2,$(CORE_SIZE))
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(CORE_MARGIN_UM) + $(CORE_WIDTH), $(CORE_MARGIN_UM) + $(CORE_HEIGHT) }')
export DIE_AREA = 0 0 \
    $(shell awk 'BEGIN { printf "%.3f %.3f", 2 * $(CORE_MARGIN_UM) + $(CORE_WIDTH), 2 * $(CORE_MARGIN_UM) + $(CORE_HEIGHT) }')
export POST_FLOORPLAN_TCL = $(WSG_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(WSG_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(WSG_ROOT)/flow/regions.tcl
export TAPCELL_TCL = $(WSG_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(WSG_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(WSG_ROOT)/flow/pins.tcl
# pins where release 1.1 has them
export WSG_RELEASED_LEF = $(WSG_ROOT)/views/released/wsg_slice-1.1.lef
export POST_GLOBAL_PLACE_TCL = $(WSG_ROOT)/flow/place.tcl
# spare groups of seven cells, about 1% of the cell count
export WSG_SPARE_GROUPS = 72

# Clock tree
# Registers may spread by about 35 ps, so that every clk sink, the SRAMs
# hung 20 ps early included, stays within 60 ps. The builder's limit also
# covers a reserve for routing. The hold margin leaves room for the top,
# where hold inside a block reads a few ps worse than alone.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(WSG_ROOT)/flow/cts_before.tcl
export POST_CTS_TCL = $(WSG_ROOT)/flow/cts_after.tcl
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final
export POST_FINAL_REPORT_TCL = $(WSG_ROOT)/flow/final_report.tcl
