# Flat timing of the sampler in one mode at one corner

source [file join [file dirname [info script]] timing_common.tcl]

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_flat_design $::env(CHECK_NETLISTS) $::env(CHECK_PARASITICS)

# Clocks
# Propagated through a built tree. Before the tree the SDC's port budgets
# count from the ideal edge and the clocks stay ideal.
set tree [clock_tree_built]
if { $tree } {
  set ::clock_tree_built 1
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
if { $tree } {
  set_propagated_clock [all_clocks]
} else {
  puts "Clocks are ideal: no clock tree is built yet"
}

# The SRAMs' 10% each way, which the top's constraints leave out
derate_srams

set label "$::env(CHECK_MODE) $::env(CHECK_CORNER)"
report_parasitic_annotation

# A listed path that is not found means the names have moved, so the
# report would be incomplete
proc worst_path { delay args } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    puts "flat_timing: cannot run: a listed $delay path is missing"
    exit 2
  }
  set path [lindex $paths 0]
  return [format "%9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst paths
puts "\nWorst setup paths, $label"
report_checks -path_delay max -group_path_count 5 -format end
puts "\nWorst hold paths, $label"
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock
report_checks -path_delay min -format full_clock

# Global hold
# The banks' miss_hold and the filter's stall_full reach the stage clock
# gates of every partition and of the top.
set flags [get_pins -quiet {u_bank*/miss_hold u_filter/stall_full}]
if { [llength $flags] != 5 } {
  puts "flat_timing: cannot run: [llength $flags] hold flags found, not 5"
  exit 2
}
puts "\nGlobal hold paths into the clock gate enables, $label (slack in ps)"
puts [format "%-9s %-5s %9s  %s" gates check slack path]
foreach level {u_bank0 u_bank1 u_bank2 u_bank3 u_filter top} {
  if { $level eq "top" } {
    set enables [get_pins -quiet */ENA]
  } else {
    set enables [get_pins -quiet $level/*/ENA]
  }
  if { [llength $enables] == 0 } {
    puts "flat_timing: cannot run: no clock gate enable in $level"
    exit 2
  }
  puts [format "%-9s %-5s %s" $level setup [worst_path max -through $flags -to $enables]]
  puts [format "%-9s %-5s %s" $level hold [worst_path min -through $flags -to $enables]]
}

# Texels
# Each bank's tex_ flops into the filter's gather flops
puts "\nTexel crossings, bank to filter, $label (slack in ps)"
puts [format "%-9s %-5s %5s %9s  %s" bank check short slack path]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set texels [get_pins -quiet $bank/tex_*]
  if { [llength $texels] == 0 } {
    puts "flat_timing: cannot run: no tex_ pins on $bank"
    exit 2
  }
  foreach {check delay} {setup max hold min} {
    set short [find_timing_paths -path_delay $delay -through $texels -slack_max 0 \
      -group_path_count 10000 -endpoint_path_count 1]
    puts [format "%-9s %-5s %5d %s" $bank $check [llength $short] [worst_path $delay -through $texels]]
  }
}

# Verdict
set setup [worst_slack -max]
set hold [worst_slack -min]
set passed [expr { $setup >= 0 && $hold >= 0 }]
puts [format "\nflat %s: worst setup %.1f ps, worst hold %.1f ps: %s" $label $setup $hold \
  [expr { $passed ? "pass" : "FAIL" }]]
exit [expr { $passed ? 0 : 1 }]
