# Earliest arrivals at the partitions' inputs, flat at the fast corner
#
# For each input interface of each partition instance this reports the
# shortest data delay from the sender's clock pin (or the top's port) to the
# first cell inside the partition, and the earliest arrival there against the
# mean clock arrival at the partition's own registers. The partitions'
# minimum input delays are derived from the first figure in their SDCs.

source [file join [file dirname [info script]] .. signoff scripts timing_common.tcl]

foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_flat_design $::env(ARRIVAL_NETLISTS) $::env(ARRIVAL_PARASITICS)
set ::clock_tree_built 1
foreach sdc $::env(ARRIVAL_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Mean clock arrival at a partition's registers
proc mean_clock_arrival { instance } {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet $instance/*/CLK] {
    if { ![get_property [get_cells -of_objects $pin] is_sequential] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_min_rise] }]
    incr count
  }
  if { $count == 0 } {
    puts "input_arrivals: cannot run: no registers in $instance"
    exit 2
  }
  return [expr { $total / $count }]
}

# Pin and arrival of every point of the first path, or nothing
proc path_points { paths } {
  set points {}
  foreach point [get_property [lindex $paths 0] points] {
    if { [catch { get_full_name [get_property $point pin] } name] } {
      return {}
    }
    lappend points [list $name [get_property $point arrival]]
  }
  return $points
}

# Interface of a port name
proc interface_of { port } {
  foreach prefix {lkp_ fill_ hold_ tex_ smp_ mat_ res_ scan_in scan_en rst_n} {
    if { [string match "${prefix}*" $port] } {
      return $prefix
    }
  }
  return $port
}

puts [format "%-9s %-8s %5s %9s %9s %9s  %s" partition input pins delay clk_send early path]
foreach instance $::env(ARRIVAL_INSTANCES) {
  set mean [mean_clock_arrival $instance]
  set worst [dict create]
  set earliest [dict create]
  foreach pin [get_pins $instance/*] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set port [get_name $pin]
    if { $port eq "clk" } {
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    if { [llength $paths] == 0 } {
      continue
    }
    # The path's points first, since a later arrival query may retime and
    # free the path
    set points [path_points $paths]
    if { $points eq "" } {
      puts "input_arrivals: cannot run: the path through [get_full_name $pin] has no readable points"
      exit 2
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    if { [llength [get_ports -quiet [get_full_name $start]]] } {
      # A port's earliest arrival is its input delay, from the top's mean
      set send_clock [lindex $points 0 1]
    } else {
      set send_clock [get_property [get_pins [get_full_name [get_cells -of_objects $start]]/CLK] arrival_min_rise]
    }
    # First cell inside the partition: a load of the port's net there
    set loads {}
    set net_pattern [string map {[ \\[ ] \\]} $instance/$port]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $net_pattern]] {
      if { ![get_property $load is_hierarchical] && [get_property $load direction] eq "input" } {
        lappend loads [get_full_name $load]
      }
    }
    set inside ""
    foreach point $points {
      if { [lindex $point 0] in $loads } {
        set inside $point
        break
      }
    }
    if { $inside eq "" } {
      puts "input_arrivals: cannot run: the path through [get_full_name $pin] reaches no load of it in $instance ($net_pattern: $loads)"
      exit 2
    }
    set arrival [lindex $inside 1]

    # The top's own hold buffers on the way are padding, not wire
    set padding 0.0
    foreach point $points next [lrange $points 1 end] {
      if { [regexp {^hold[0-9]+/A$} [lindex $point 0]] && [regexp {^hold[0-9]+/Y$} [lindex $next 0]] } {
        set padding [expr { $padding + [lindex $next 1] - [lindex $point 1] }]
      }
    }
    set delay [expr { $arrival - $send_clock - $padding }]
    set early [expr { $arrival - $mean }]
    set interface [interface_of $port]
    if { ![dict exists $earliest $interface] || $early < [dict get $earliest $interface] } {
      dict set earliest $interface $early
    }
    if { ![dict exists $worst $interface] || $delay < [lindex [dict get $worst $interface] 1] } {
      set count [expr { [dict exists $worst $interface] ? [lindex [dict get $worst $interface] 0] : 0 }]
      dict set worst $interface [list $count $delay $send_clock $early \
        "[get_full_name $start] -> [lindex $inside 0]"]
    }
    dict set worst $interface [lreplace [dict get $worst $interface] 0 0 \
      [expr { [lindex [dict get $worst $interface] 0] + 1 }]]
  }
  foreach interface [lsort [dict keys $worst]] {
    lassign [dict get $worst $interface] count delay send_clock early path
    set early [dict get $earliest $interface]
    puts [format "%-9s %-8s %5d %9.1f %9.1f %9.1f  %s" $instance $interface $count $delay $send_clock $early $path]
  }
  puts [format "%-9s mean clock arrival at its registers %.1f ps" $instance $mean]
}
