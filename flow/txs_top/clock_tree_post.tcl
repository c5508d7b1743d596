# Top after the tree: the banks back on their trunk, then the common steps

set block [ord::get_db_block]
if { ![info exists ::clock_bank_trunks] || [dict size $::clock_bank_trunks] != 4 } {
  error "clock_trunk.tcl left no trunk net for each of the four banks"
}
dict for { name net_name } $::clock_bank_trunks {
  [[$block findInst $name] findITerm clk] connect [$block findNet $net_name]
}
foreach net_name [lsort -unique [dict values $::clock_bank_trunks]] {
  set_dont_touch [get_nets $net_name]
}

source [file join [file dirname [info script]] scan_enable_delays.tcl]
clear_scan_enable_delays
source $::env(FLOW_COMMON)/clock_tree_post.tcl
