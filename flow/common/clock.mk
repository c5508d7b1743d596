# Clock tree and the repair after it

# LVT buffers only, and no inverters, so that every point of the
# tree carries the clock's own phase and can feed an SRAM clock. The skew
# bound leaves 10 ps of the 30 ps budget for routing.
CLOCK_BUFFERS = $(foreach drive,4 8 12 16f,BUFx$(drive)_ASAP7_75t_L)
CLOCK_MAX_SKEW = 20
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters \
  -max_skew $(CLOCK_MAX_SKEW) -buf_list {$(CLOCK_BUFFERS)} -root_buf BUFx16f_ASAP7_75t_L

# Clock gate cell swapped in for the RTL wrapper's ICGx1 before the tree
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L

export PRE_CTS_TCL = $(FLOW_COMMON)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/clock_tree_post.tcl

# The stock repair would run against the budgets of ideal clocks, so the
# post-tree hook reads the constraints again and repairs instead
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# SRAM clock buffers, the first for the search of the tap point and the
# others then tried there
export SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Layers of the trial routes, under names of our own, since the flow clears
# its own routing layers ahead of this stage
export SRAM_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SRAM_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
