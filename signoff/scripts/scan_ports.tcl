# Setup and hold at the scan ports of one level (CHECK_ODB) or of the flat
# sampler, in one mode at one corner, for the scan timing record

source [file join [file dirname [info script]] timing_common.tcl]

set design [read_check_design]
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
derate_srams

# Worst path of each kind, or "none" where the mode times no such path
proc worst { delay args } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return [format "%9s  %s" none -]
  }
  set path [lindex $paths 0]
  return [format "%9.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set inputs [get_ports -quiet scan_in*]
set outputs [get_ports -quiet scan_out*]
if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
  puts "scan_ports: cannot run: no scan ports on $design"
  exit 2
}
set label [format "%-16s %-6s %-5s" $design $::env(CHECK_MODE) $::env(CHECK_CORNER)]
if { $::env(CHECK_CORNER) eq "slow" } {
  puts "$label scan_in  setup [worst max -from $inputs]"
  puts "$label scan_out setup [worst max -to $outputs]"
} else {
  puts "$label scan_in  hold  [worst min -from $inputs]"
  puts "$label scan_out hold  [worst min -to $outputs]"
}
