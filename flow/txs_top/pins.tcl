# Top pins: requests and fills west, results east, ring north, scan south,
# and the core clock north over the channel between the bank columns

source $::env(FLOW_COMMON)/floorplan_util.tcl

set_io_pin_constraint -pin_names [ports_matching rst_n req_* fill_*] -region left:*
set_io_pin_constraint -pin_names [ports_matching res_*] -region right:*
set_io_pin_constraint -pin_names [ports_matching ring_*] -region top:*
set_io_pin_constraint -pin_names [ports_matching scan_* test_mode] -region bottom:*

# The banks' clock pins face this channel, so the trunk runs straight down it
lassign [box_um [[[ord::get_db_block] findInst u_bank0] getBBox]] - - column_a_east -
lassign [box_um [[[ord::get_db_block] findInst u_bank2] getBBox]] column_b_west - - -
set channel_middle [expr { ($column_a_east + $column_b_west) / 2 }]
set_io_pin_constraint -pin_names clk -region [format "top:%.2f-%.2f" \
  [expr { $channel_middle - 1 }] [expr { $channel_middle + 1 }]]
