# Clock skew and insertion delay of one level (CHECK_ODB) or of the flat sampler

source [file join [file dirname [info script]] timing_common.tcl]

# Limits of each clock in ps: skew in a level, skew across levels and
# insertion, the same shares of each clock's period (1 ns and 10 ns)
set limits [dict create \
  clk {30.0 50.0 300.0} \
  ring_clk {300.0 500.0 3000.0}]

set design [read_check_design]

if { ![clock_tree_built] } {
  puts "clock_tree: cannot run: $design has no clock tree, its registers still hang on a clock port's net"
  exit 2
}
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Arrivals at the register clock pins, in ps: the late one, and the middle
# of early and late, which leaves the derates out of the skew
set failures 0
set summary {}
puts [format "%-9s %-9s %8s %10s %9s %9s %9s %s" clock level registers "skew" insertion "macros" "verdict" limits]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if { ![dict exists $limits $clock_name] } {
    puts "clock_tree: cannot run: no limits for clock $clock_name"
    exit 2
  }
  lassign [dict get $limits $clock_name] skew_limit across_limit insertion_limit
  lappend summary [format "%s %.0f/%.0f/%.0f" $clock_name $skew_limit $across_limit $insertion_limit]
  set middle [dict create]
  set late [dict create]
  set macro [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set level [level_of $pin [current_design]]
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival [get_property $pin arrival_max_rise]
    set time [expr { ($early_arrival + $late_arrival) / 2.0 }]
    set instance [get_property $pin instance]
    if { [get_property $instance is_macro] || [get_property $instance is_memory] } {
      dict lappend macro $level $time
    } else {
      dict lappend middle $level $time
      dict lappend late $level $late_arrival
    }
  }

  if { [dict size $middle] == 0 } {
    puts "clock_tree: cannot run: no register on $clock_name"
    exit 2
  }

  # Inside each level
  # The SRAMs are clocked early on purpose, so their offset from the
  # registers is shown apart and held to no bound.
  foreach level [lsort [dict keys $middle]] {
    set times [dict get $middle $level]
    set skew [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }]
    set insertion [tcl::mathfunc::max {*}[dict get $late $level]]
    set offset "-"
    if { [dict exists $macro $level] } {
      set macro_times [dict get $macro $level]
      set offset [format %.1f [expr { [tcl::mathop::+ {*}$macro_times] / [llength $macro_times]
        - [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
    set passed [expr { $skew <= $skew_limit && $insertion <= $insertion_limit }]
    incr failures [expr { !$passed }]
    puts [format "%-9s %-9s %8d %10.1f %9.1f %9s %9s %.0f/%.0f" $clock_name $level [llength $times] $skew \
      $insertion $offset [expr { $passed ? "pass" : "FAIL" }] $skew_limit $insertion_limit]
  }

  # Across levels: the widest gap between a register of one level and a
  # register of another, which a path between them may see
  set levels [lsort [dict keys $middle]]
  foreach first $levels {
    foreach second [lrange $levels [expr { [lsearch $levels $first] + 1 }] end] {
      set ones [dict get $middle $first]
      set others [dict get $middle $second]
      set gap [expr { max([tcl::mathfunc::max {*}$ones] - [tcl::mathfunc::min {*}$others],
                          [tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$ones]) }]
      set passed [expr { $gap <= $across_limit }]
      incr failures [expr { !$passed }]
      puts [format "%-9s %-19s %10.1f %29s %.0f" $clock_name "$first-$second" $gap \
        [expr { $passed ? "pass" : "FAIL" }] $across_limit]
    }
  }
}

puts [format "clock_tree %s: skew in a level, skew across levels and insertion at most %s ps: %s" \
  $design [join $summary ", "] [expr { $failures ? "FAIL" : "pass" }]]
exit [expr { $failures ? 1 : 0 }]
