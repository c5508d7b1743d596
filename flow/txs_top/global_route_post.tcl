# Scan enable tree on the global routes
#
# Both modes hold scan_en constant, and repair leaves the nets of a constant
# port alone, while sign-off reads their slew from the port's driver. At the
# top that left 19 SE pins over their 320 ps limit behind one buffer with 18
# loads over 100 um. The constant is lifted for one repair on the global
# routes, and the constraints are read again after it.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10

# That repair resizes the buffers that held the tree's hold after the clock
# tree, and a ring flop's SE pin then missed hold by 2 ps flat in shift mode
# at the fast corner, so hold on the tree is repaired again on these routes
source $::env(FLOW_COMMON)/scan_enable_hold.tcl
repair_scan_enable_hold
detailed_placement
global_route -end_incremental

source [file join [file dirname [info script]] scan_enable_delays.tcl]
clear_scan_enable_delays
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -global_routing
