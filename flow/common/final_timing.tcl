# Setup and hold at each corner from the extracted parasitics, and the SRAM
# clocks against the registers

# The final report reads the SPEF once for all corners, which left hold at
# the fast corner a few ps off sign-off's; each corner reads it on its own here
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(FLOW_COMMON)/sram_clock.tcl

set file $::env(REPORTS_DIR)/final_timing.rpt
set channel [open $file w]
foreach corner {slow fast} {
  foreach { side delay } { setup max hold min } {
    with_output_to_variable text {
      report_checks -path_delay $delay -scene $corner -group_path_count 5 -format end
    }
    puts $channel "$side at $corner\n$text"
  }
  with_output_to_variable text { report_clock_skew -scenes $corner }
  puts $channel "clock skew at $corner\n$text"
}
with_output_to_variable text { report_tns }
puts $channel $text
with_output_to_variable text { report_worst_slack -max }
puts $channel "worst setup $text"
with_output_to_variable text { report_worst_slack -min }
puts $channel "worst hold $text"
close $channel
puts [exec cat $file]

if { [llength [sram_clock_iterms]] > 0 } {
  report_sram_clocks $::env(REPORTS_DIR)/sram_clocks_final.rpt
}
