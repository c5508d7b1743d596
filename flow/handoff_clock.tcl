# Clock arrival at the registers of the flat sampler at the slow corner

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design txs_top

read_spef $::env(HANDOFF_TOP_SPEF)
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $::env(HANDOFF_BANK_SPEF)
}
read_spef -path u_filter $::env(HANDOFF_FILTER_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Arrivals by clock and level, in ps; the middle of early and late leaves
# the derates out of the mean
set report [open $::env(HANDOFF_REPORT) w]
puts $report "Clock arrival at the register clock pins, flat, slow corner, propagated clocks (ps)"
puts $report [format "%-9s %-9s %9s %9s %9s %9s" clock level registers earliest mean latest]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers [dict create]
  set macros [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set level top
    if { [regexp {^(u_bank[0-3]|u_filter)/} $name -> part] } {
      set level $part
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set entry [list $early [expr { ($early + $late) / 2.0 }] $late]
    set instance [get_property $pin instance]
    if { [get_property $instance is_macro] || [get_property $instance is_memory] } {
      dict lappend macros all $entry
    } else {
      dict lappend registers $level $entry
      dict lappend registers all $entry
    }
  }
  if { [dict size $registers] == 0 } {
    error "handoff_clock: no register on $clock_name"
  }
  foreach level [concat [lsort [lsearch -all -inline -not [dict keys $registers] all]] all] {
    set entries [dict get $registers $level]
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
    set mean [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries] }]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 2 }]]
    puts $report [format "%-9s %-9s %9d %9.1f %9.1f %9.1f" $clock_name $level [llength $entries] $earliest $mean $latest]
  }
  if { [dict exists $macros all] } {
    set entries [dict get $macros all]
    set mean [expr { [tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / [llength $entries] }]
    puts $report [format "%-9s %-9s %9d %9s %9.1f %9s" $clock_name SRAMs [llength $entries] - $mean -]
  }
}
close $report
puts [exec cat $::env(HANDOFF_REPORT)]
