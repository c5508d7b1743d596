# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT SOURCES [NAME=VALUE ..]

# Arguments
# SOURCES lists one RTL file a line; NAME=VALUE defines a macro for all of
# them, such as the decoder lane count TXS_DECODER_LANES.
lassign $argv level out sources
set defines [lrange $argv 3 end]
file mkdir $out
set_thread_count 4

# Libraries
# The first file sets the time unit (ps); the macros' views come last.
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT} {
  lappend libraries \
    $library_folder/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $library_folder/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $library_folder/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $library_folder/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram_32x46 fakeram_256x128 fakeram7_64x256} {
  lappend libraries $library_folder/$macro.lib
}
read_liberty $libraries

# Cells kept out
# The platform bars the fractional sizes, and scan insertion after placement
# needs a scan twin for every flop, which DFFHQx4, DFFLQx4 and the flop with
# set and reset lack.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}

# Registers as written
# Equivalence and the final netlist's RTL check pair registers by name, so
# none is joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Resets
# The top's two reset inputs are asynchronous and pass through synchronisers;
# the partitions take the core reset from the top's reset pipeline.
if {$level eq "txs_top"} {
  set_reset_inputs {rst_n ring_rst_n}
} else {
  set_reset_inputs rst_n
}

# Sources
set channel [open $sources]
set files [split [string trim [read $channel]] \n]
close $channel
set options [list -top $level]
foreach define $defines {
  lappend options -define $define
}

# The partitions are hardened apart and stand as black boxes at the top
if {$level eq "txs_top"} {
  lappend options -blackbox txs_bank -blackbox txs_filter
}
read_rtl {*}$options $files
link_design

# Clock gates
# A gate whose enable synthesis can prove constant would otherwise go.
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The bank's constraints take the decoder lane count from the environment,
# as every other session that reads them
foreach define $defines {
  if {[regexp {^TXS_DECODER_LANES=([0-9]+)$} $define -> lanes]} {
    set ::env(DECODER_LANES) $lanes
  }
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -stages $out/stages

# Results
write_netlist $out/$level.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt

# Summary for the run table
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "defines [expr {[llength $defines] ? [join $defines] : "none"}]"
puts $summary "cells [llength [get_cells *]]"
puts $summary "flops [llength [get_cells -filter "ref_name =~ DFF*" *]]"
puts $summary "clock_gates [llength [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" *]]"
set area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if {$cell_area ne ""} {
    set area [expr {$area + $cell_area}]
  }
}
puts $summary "area_um2 [format %.1f $area]"
puts $summary "wns_ps [format %.1f [worst_slack -max]]"
puts $summary "tns_ps [format %.1f [total_negative_slack -max]]"
close $summary

set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing
