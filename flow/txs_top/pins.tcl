# Top pins: requests and fills west, results east, ring north, scan south

source $::env(FLOW_COMMON)/floorplan_util.tcl

set_io_pin_constraint -pin_names [ports_matching clk rst_n req_* fill_*] -region left:*
set_io_pin_constraint -pin_names [ports_matching res_*] -region right:*
set_io_pin_constraint -pin_names [ports_matching ring_*] -region top:*
set_io_pin_constraint -pin_names [ports_matching scan_* test_mode] -region bottom:*
