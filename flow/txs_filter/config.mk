# Filter partition

export DESIGN_NAME = txs_filter
export MACROS =

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# Repair may use SLVT here: the vertical blend and the matrix products miss
# the clock by 120 ps in RVT and LVT alone
export ASAP7_USE_VT = RVT LVT SLVT

# Outline: as tall as a bank column. The 58% of the first placement left a
# column 9.2 um wide, whose vertical layers the texels of both bank rows and
# the side data overflowed by up to 39% where they meet, and detailed routing
# ended with shorts there (runs/route_txs_filter.rst). With 14 um of core
# (38% cell utilization) the global route stays within its tracks.
export DIE_AREA = 0 0 14.58 190.08
export CORE_AREA = 0.54 0.54 14.04 189.54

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
