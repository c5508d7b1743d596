# Sampler top: own logic, ring node and the five partitions

export DESIGN_NAME = txs_top
export MACROS =

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# Repair may use SLVT here: in RVT and LVT alone the scan enable misses the
# partitions' budgets by up to 170 ps and the tile index sums by 60 ps
export ASAP7_USE_VT = RVT LVT SLVT

# The routed partitions' abstracts, timing views and layouts, from the
# folders of the product that the build names (the derivative's bank is in
# build/l8/txs_bank)
PARTITION_DIR_txs_bank ?= $(FLOW_COMMON)/../../build/txs_bank
PARTITION_DIR_txs_filter ?= $(FLOW_COMMON)/../../build/txs_filter
PARTITION_VIEWS = $(PARTITION_DIR_$(1))/pnr/views
PARTITION_GDS = $(PARTITION_DIR_$(1))/pnr/results/asap7/$(1)/base/6_final.gds
export ADDITIONAL_LEFS += $(foreach part,txs_bank txs_filter,$(call PARTITION_VIEWS,$(part))/$(part).lef)
export ADDITIONAL_GDS += $(foreach part,txs_bank txs_filter,$(call PARTITION_GDS,$(part)))
export SLOW_LIB_FILES += $(foreach part,txs_bank txs_filter,$(call PARTITION_VIEWS,$(part))/$(part)_slow.lib)
export FAST_LIB_FILES += $(foreach part,txs_bank txs_filter,$(call PARTITION_VIEWS,$(part))/$(part)_fast.lib)
export TYPICAL_LIB_FILES += $(foreach part,txs_bank txs_filter,$(call PARTITION_VIEWS,$(part))/$(part)_typical.lib)

# Outline: 2.5 times as wide as tall, the height set by a bank column
# (runs/place_txs_top.rst)
export DIE_AREA = 0 0 502.2 200.88
export CORE_AREA = 0.54 0.54 501.66 200.34
ifeq ($(DECODER_LANES),8)
OUTLINE_LANES = 8
else
OUTLINE_LANES = 4
endif
include $(FLOW_COMMON)/lanes.mk

# Floorplan
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.54 0.54
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MAX_ROUTING_LAYER = M7

# Scan: four chains in each clock domain, with their ports on the south edge.
# The chains must not end on a crossing, such as a synchroniser's first stage.
export SCAN_CHAINS = clk:20:4 ring_clk:24:4
export SCAN_ANCHOR_EDGE = bottom

# Spare clusters over the own logic region, and one at the ring node
export SPARE_GRID_REGION = own_logic
export SPARE_RING_CLOCK = ring_clk
export SCAN_ASYNC_PORTS = rst_n ring_rst_n

# Placement
export PRE_RESIZE_TCL = $(DESIGN_DIR)/lift_region.tcl
export POST_RESIZE_TCL = $(DESIGN_DIR)/place_repair.tcl
# The own logic packs against the west edge of column A. At 0.50 one buffer
# of the scan enable tree there took 65 loads, over the floorplan check's 64.
export PLACE_DENSITY = 0.45

# Global routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route_post.tcl

# Clock tree
# At the partitions' skew bound of 20 ps the tree builder keeps back about
# 42 ps for routing and balances all the harder. On the same placement that
# left the clk registers at 470 ps with 34.5 ps of skew after routing, and
# ring_clk at 418 ps; at 30 ps they come to 445 and 336 ps, with 26.5 and
# 20.0 ps of skew.
CLOCK_MAX_SKEW = 30

# The core clock's trunks (clock_trunk.tcl) are laid ahead of the tree builder
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/clock_tree_post.tcl
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_TURN_NORTH = 1
export CLOCK_FILTER_DELAY = 1
ifneq ($(DECODER_LANES),8)
# The four-lane banks' own trees reach 221 ps with the spare flops, and the
# far row of banks then came to 300.8 ps on the shared trunk: each row of
# banks takes its own trunk buffer (the eight-lane banks reach 285 ps on one)
export CLOCK_BANK_TRUNK_ROWS = 1
endif

# Setup margin of the repairs
# Once one end fails, the repair after the tree sizes every cell for slack
# and area together, and sizes the paths that met down until 20 to 30 ps are
# left on them; the repair at global routing does the same. The
# top then ended wherever chance left it, at +45 ps in sign-off on route-15
# and +121 ps on route-13, where the repair at global routing happened to
# size many cells up again. The flow's repairs keep this much on every path.
export SETUP_SLACK_MARGIN = 30

# Hold repair keeps the common 10 ps margin; the fill response, scan and
# ring inputs get 20 ps more in the flow's copy of the constraints
# (hold_margins.sdc).
