# Filter partition

export DESIGN_NAME = txs_filter
export MACROS =

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# Repair may use SLVT here: the vertical blend and the matrix products miss
# the clock by 120 ps in RVT and LVT alone
export ASAP7_USE_VT = RVT LVT SLVT

# Outline: near square, one channel east of bank column B at the top. A
# full-height column at 58% was 9.2 um wide, and its vertical layers
# overflowed where the texels of both bank rows and the side data met
# (runs/route_txs_filter.rst). Hold repair after the tree adds about 80 um2
# of delay cells, since every input may change 65 ps before the clock, so
# the 1,065 um2 of final cells with taps fill 59% of this core and the
# 972 um2 at placement 54%.
export DIE_AREA = 0 0 43.74 43.47
export CORE_AREA = 0.54 0.54 43.20 42.93

# Floorplan
export PDN_TCL = $(FLOW_COMMON)/partition_pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MAX_ROUTING_LAYER = M5

# Scan: four chains of the core clock, with their ports on the south edge
export SCAN_CHAINS = clk:0:4
export SCAN_ANCHOR_EDGE = bottom

# Placement
export PLACE_DENSITY = 0.70
