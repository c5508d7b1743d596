# Flat timing across the hierarchy at the slow corner, from the placed
# levels: the top's netlist with each partition's own netlist and estimated
# parasitics beneath it. FLAT_STEP=spef writes one level's estimate, and
# FLAT_STEP=time reads them all and reports the global hold paths.

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

if { $::env(FLAT_STEP) eq "spef" } {
  read_db $::env(FLAT_ODB)
  read_sdc $::env(FLAT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  exit
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design txs_top
read_sdc $::env(FLAT_SDC)

read_spef $::env(FLAT_DIR)/txs_top.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(FLAT_DIR)/txs_bank.spef
}
read_spef -path u_filter $::env(FLAT_DIR)/txs_filter.spef

# The hold flags leave the banks' miss_hold flops and the filter's
# stall_full flop, and end at the enables of every stage clock gate
set flags [get_pins {u_bank*/miss_hold u_filter/stall_full}]
set enables [get_pins -hierarchical */ENA]
puts "Global hold: [llength $flags] flags into [llength $enables] clock gate enables"

report_checks -through $flags -to $enables -path_delay max -format end \
  -group_path_count 1000 -endpoint_path_count 1
report_checks -through $flags -to $enables -path_delay max -fields {fanout cap slew} -digits 1

foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_filter} {
  set inside [get_pins -quiet $level/*/ENA]
  if { [llength $inside] > 0 } {
    puts "\nWorst hold path into the gates of $level"
    report_checks -through $flags -to $inside -path_delay max -format summary
  }
}
set own {}
foreach pin $enables {
  if { ![string match u_bank* [get_full_name $pin]] && ![string match u_filter* [get_full_name $pin]] } {
    lappend own $pin
  }
}
if { [llength $own] > 0 } {
  puts "\nWorst hold path into the top's own gates"
  report_checks -through $flags -to $own -path_delay max -format summary
}
report_worst_slack -max
