# Tag compare paths of one routed bank with its sign-off parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] compare_paths.tcl]

read_db $::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
foreach { corner name } { slow SS fast FF } {
  read_spef -corner $corner $::env(COMPARE_PARASITICS)/$name.spef
}

set report [open $::env(COMPARE_REPORT) w]
foreach corner { slow fast } {
  puts $report [report_compare_paths $corner $::env(COMPARE_TITLE)]
}
close $report
