# Scan enable timed in the shift mode
#
# Reads one level (CHECK_ODB with CHECK_SPEF) or the flat sampler with the
# shift constraints (CHECK_SDC) at one corner: setup at the slow corner,
# hold at the fast one. Every SE pin of a scan flop or a clock gate that
# scan_en drives must end a timed path from scan_en, and the worst slack of
# those paths must not be negative. Prints one line and exits 1 on a miss,
# 2 where the level has no SE pin or no path from scan_en is timed.

source [file join [file dirname [info script]] timing_common.tcl]

set design [read_check_design]
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
derate_srams

set corner $::env(CHECK_CORNER)
set check [expr { $corner eq "slow" ? "setup" : "hold" }]
set delay [expr { $corner eq "slow" ? "max" : "min" }]
set port [get_ports -quiet scan_en]
if { [llength $port] == 0 } {
  puts "scan_enable: cannot run: $design has no port scan_en"
  exit 2
}

# The SE pins that scan_en reaches through buffers and inverters alone
set enable_pins {}
foreach pin [get_pins -quiet -hierarchical */SE] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  lappend enable_pins [get_full_name $pin]
}
if { [llength $enable_pins] == 0 } {
  puts "scan_enable: cannot run: $design has no SE pin"
  exit 2
}

# One path to each endpoint, the worst
set endpoints [dict create]
set worst ""
foreach path [find_timing_paths -path_delay $delay -from $port -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set endpoints $endpoint $slack
  if { $worst eq "" || $slack < $worst } {
    set worst $slack
    set worst_endpoint $endpoint
  }
}
set label [format "scan_enable %s shift %s %s" $design $corner $check]
if { [dict size $endpoints] == 0 } {
  puts "$label: no path from scan_en is timed FAIL"
  exit 1
}

set untimed {}
foreach pin $enable_pins {
  if { ![dict exists $endpoints $pin] } {
    lappend untimed $pin
  }
}
foreach pin [lrange $untimed 0 9] {
  puts "  $pin: no timed path from scan_en"
}
set misses 0
dict for { endpoint slack } $endpoints {
  if { $slack < 0 } {
    incr misses
  }
}
set pass [expr { [llength $untimed] == 0 && $misses == 0 }]
puts [format "%s: %d of %d SE pins timed, %d endpoints, %d with negative slack, worst %.1f ps at %s %s" \
  $label [expr { [llength $enable_pins] - [llength $untimed] }] [llength $enable_pins] [dict size $endpoints] \
  $misses $worst $worst_endpoint [expr { $pass ? "PASS" : "FAIL" }]]
exit [expr { $pass ? 0 : 1 }]
