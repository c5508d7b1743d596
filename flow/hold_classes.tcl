# Hold buffers of a routed level by the path that each one serves
#
# Each buffer that hold repair inserted (holdN) is counted under the start of
# the shortest path through it at the fast corner: an input interface by its
# port prefix, a scan flop's output into the next flop's SI, a register into
# another register, or a register into an SRAM input. At the top, where the
# partitions are blocks with timing views, a path into a partition's input
# counts under that input's prefix, and one from a partition's output under
# the partition.

# Libraries
proc read_liberty_files { files } {
  foreach file $files {
    read_liberty $file
  }
}

# Class of one path
proc path_class { path } {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  if { [get_property $start direction] eq "input" && [llength [get_ports -quiet $start_name]] } {
    regsub {\[.*} $start_name "" port
    foreach prefix {lkp_ fill_ hold_ tex_ smp_ mat_ res_ scan_in scan_en rst_n} {
      if { [string match "${prefix}*" $port] } {
        return "input $prefix"
      }
    }
    return "input $port"
  }
  set start_cell [get_cells -quiet -of_objects $start]
  set end_cell [get_cells -quiet -of_objects $end]
  if { $end_cell ne "" && [string match "txs_*" [get_property $end_cell ref_name]] } {
    regsub {\[.*} [get_name $end] "" pin
    set prefix $pin
    regexp {^[a-z]+_} $pin prefix
    return "into [get_property $end_cell ref_name] ${prefix}"
  }
  if { $start_cell ne "" && [string match "txs_*" [get_property $start_cell ref_name]] } {
    return "from [get_property $start_cell ref_name]"
  }
  if { $end_cell ne "" && [string match "fakeram*" [get_property $end_cell ref_name]] } {
    return "register to SRAM"
  }
  if { [get_name $end] eq "SI" } {
    return "scan Q to SI"
  }
  if { [llength [get_ports -quiet [get_full_name $end]]] } {
    return "register to output"
  }
  return "register to register"
}

read_db $::env(CLASS_ODB)
read_liberty_files $::env(CLASS_LIBS)
set ::clock_tree_built 1
foreach sdc $::env(CLASS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(CLASS_SPEF)

set block [ord::get_db_block]
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^hold[0-9]+$} $name] } {
    continue
  }
  incr total
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1]
  if { [llength $paths] != 1 } {
    puts "hold_classes: cannot run: no hold path through $name"
    exit 2
  }
  dict incr counts [path_class [lindex $paths 0]]
}

puts "hold buffers by the path they serve: [$block getName], $::env(CLASS_ODB)"
foreach class [lsort [dict keys $counts]] {
  puts [format "  %-22s %6d  %5.1f%%" $class [dict get $counts $class] \
    [expr { 100.0 * [dict get $counts $class] / $total }]]
}
puts [format "  %-22s %6d" total $total]
