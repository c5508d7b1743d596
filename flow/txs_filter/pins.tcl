# Filter pins: texels west, side data and matrix north, results east, scan south

source $::env(FLOW_COMMON)/floorplan_util.tcl

# Every bank's texels come from the west. Both bank columns have their pin
# edges on the channel between them, and the buses cross column B to us.
set_io_pin_constraint -pin_names [ports_matching tex_luma* tex_chroma*] -region left:*

# The 384 texel pins take the west edge, so side data, matrix, reset and the
# hold flags enter from the north, where the top has rows for their repeaters
set_io_pin_constraint -pin_names [ports_matching clk rst_n hold_* stall_full smp_* mat_*] -region top:*

set_io_pin_constraint -pin_names [ports_matching res_*] -region right:*
set_io_pin_constraint -pin_names [ports_matching scan_*] -region bottom:*
