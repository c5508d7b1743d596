# Scan enable at every scan data pin in the functional mode
#
# The functional constraints cut setup at every SI pin, since scan_en is held
# low there. This reads one level (CHECK_ODB) or the flat sampler with those
# constraints and fails unless the timer finds SE low on each flop so named.

source [file join [file dirname [info script]] timing_common.tcl]

set design [read_check_design]
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}

set scan_data [get_pins -quiet -hierarchical */SI]
if { [llength $scan_data] == 0 } {
  puts "scan_data: cannot run: $design has no scan flop"
  exit 2
}

set failures 0
foreach pin $scan_data {
  set flop [get_full_name [get_cells -of_objects $pin]]
  set enable [get_pins -quiet $flop/SE]
  if { [llength $enable] == 0 } {
    set value "no SE pin"
  } else {
    set value [sta::pin_sim_logic_value $enable]
  }
  if { $value ne "0" } {
    if { $failures < 10 } {
      puts "  $flop: SE is $value"
    }
    incr failures
  }
}

set verdict [expr { $failures == 0 ? "PASS" : "FAIL" }]
puts [format "scan_data %s: %d scan data pins, %d without SE held low %s" $design [llength $scan_data] $failures $verdict]
exit [expr { $failures == 0 ? 0 : 1 }]
