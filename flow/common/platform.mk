# Settings common to every level

export PLATFORM = asap7
export FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Libraries
# The flavours of synthesis. RVT comes first, which makes it the flavour of
# taps, ties and fillers.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast

# The SRAMs have a typical view only, which stands in at every corner
export MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Plain flops only, so that each has a scan twin. The platform sets this list
# with a plain assignment, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# Floorplan
export MIN_ROUTING_LAYER = M2
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export STRAP_PITCH = 5.4
export SCAN_ENABLE_PORT = scan_en

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(FLOW_COMMON)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/detail_place_post.tcl

# Spare cells, about 1% of the level's cells in clusters on a grid, on the
# core clock
export SPARE_SHARE = 0.01
export SPARE_CLOCK = clk

# SRAM clocks
# Their pins are clocked ahead of the registers (early_clock.tcl), and
# placement repair already times them so.
export SRAM_MASTERS = fakeram*
export SRAM_CLOCK_LEAD = 50

# Later stages
include $(FLOW_COMMON)/clock.mk $(FLOW_COMMON)/route.mk $(FLOW_COMMON)/finish.mk
