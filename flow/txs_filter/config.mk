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
# (runs/route_txs_filter.rst). With the inputs' minimum delays taken from
# their senders, hold repair after the tree adds about 30 um2, so the 972 um2
# of cells with taps at placement and about 1,003 um2 on the final layout
# fill 57.7% and 59.5% of this core.
export DIE_AREA = 0 0 42.12 42.12
export CORE_AREA = 0.54 0.54 41.58 41.58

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
