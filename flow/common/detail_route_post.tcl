# Hold after routing
#
# A few ends miss hold by a ps or two once the wires are real, such as the
# first flop of a bank's scan chain (-1.9 ps), whose window between hold and
# setup the scan input budgets keep narrow. The same cell in a slower
# threshold voltage has the same footprint and pins, so the cell nearest
# such an end that has setup slack to spare is swapped for it, and no wire
# changes.

proc extract_for_timing { } {
  set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

proc slower_twin { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> stem flavour] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] } {
    return ""
  }
  return $twin
}

set_propagated_clock [all_clocks]
extract_for_timing
set setup_reserve 10.0
set swapped 0
for { set round 0 } { $round < 4 } { incr round } {
  set ends {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scene $corner -slack_max 0 \
                    -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends $path
    }
  }
  if { [llength $ends] == 0 } {
    break
  }
  set changed 0
  foreach path $ends {
    set points [lreverse [get_property $path points]]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if { $inst == "NULL" || [$inst isFixed] } {
        continue
      }
      set twin [slower_twin [$inst getMaster]]
      if { $twin eq "" } {
        continue
      }
      set through [find_timing_paths -path_delay max -scene slow -through $pin]
      if { [llength $through] > 0 && [get_property $through slack] < $setup_reserve } {
        continue
      }
      puts "Hold after routing: [$inst getName] [[$inst getMaster] getName] -> [$twin getName]"
      $inst swapMaster $twin
      incr swapped
      incr changed
      break
    }
  }
  if { $changed == 0 } {
    break
  }
}
puts "Hold after routing: $swapped cells swapped for slower ones"
report_worst_slack -min
