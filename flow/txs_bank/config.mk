# Cache bank partition

export DESIGN_NAME = txs_bank
export MACROS = fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

# RVT and LVT only. Eight lanes that wrote the data macros straight from the
# decoder needed SLVT under the SRAMs' early clock (37% of the cells); four
# lanes leave half the logic in front of the write pins, and eight lanes now
# end at the bypass register on the normal clock leaves.
export ASAP7_USE_VT = RVT LVT

# Outline for 50% on the final layout. The height is the luma data macro's
# and its margins. Four decoder lanes: 3,390 um2 of macros, and cells of
# 1,585 um2 at placement and 1,910 um2 after the tree and its hold buffers,
# which gives 48.4% and 51.6% (runs/route_txs_bank.rst). Eight lanes: a first
# layout 120.96 um wide ended with 2,048 um2 of cells with taps, which with
# the macros fills 117.1 um at 50% (runs/place_txs_bank_l8.rst).
ifeq ($(DECODER_LANES),8)
export DIE_AREA = 0 0 118.26 93.96
export CORE_AREA = 0.54 0.54 117.72 93.42
OUTLINE_LANES = 8

# The eight-lane tree is one level shallower, and the luma macros lie 80 to
# 100 um from the clock port. A single buffer in front of an SRAM pin hangs
# the whole wire on the tree net that it taps, which moved the registers'
# mean by up to 27 ps after a trial. Each SRAM clock gets a second buffer
# at its tap, which drives the wire, so the port's own net can be tapped too.
export SRAM_CLOCK_TAP_BUFFERS = BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Fan-out bound on the scan enable's tree during placement repair
export POST_RESIZE_TCL = $(DESIGN_DIR)/place_repair.tcl
else
export DIE_AREA = 0 0 111.78 93.96
export CORE_AREA = 0.54 0.54 111.24 93.42
OUTLINE_LANES = 4
endif
include $(FLOW_COMMON)/lanes.mk

# Floorplan
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.54 0.54
export PDN_TCL = $(FLOW_COMMON)/partition_pdn.tcl

# M5 straps twice as dense as the filter's. At 5.4 um one VDD strap crossed
# the 6 um chroma tag macro, whose M4 stripes then carried its 2 mW sideways
# and dropped 1.2% against the 0.5% budget.
export STRAP_PITCH = 2.7
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MAX_ROUTING_LAYER = M5

# Scan: four chains of the core clock, ordered from the pin edge
export SCAN_CHAINS = clk:0:4
export SCAN_ANCHOR_EDGE = right

# Placement
export PLACE_DENSITY = 0.62

# Spares for the late change in the compare region, on each plane's data
# stage clock as well
export SPARE_COMPARE_PLANES = luma chroma

