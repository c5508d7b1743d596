# Procedures shared by the flat timing and clock tree scripts

# The sampler's clock ports
set clock_ports {clk ring_clk}

# The whole sampler for the timer: the top's netlist linked with those of
# the partitions, and each level's parasitics read under every copy of it
proc read_flat_design { netlists parasitics } {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design txs_top
  read_spef $parasitics/txs_top.spef
  foreach instance [get_cells * -filter "is_hierarchical == 1"] {
    read_spef -path [get_full_name $instance] $parasitics/[get_property $instance ref_name].spef
  }
}

# A clock tree is built once no register, macro or clock gate is left on
# the net of a clock port
proc clock_tree_built {} {
  set sinks [all_registers -clock_pins]
  foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
    foreach pin [get_pins -of_objects $gate] {
      if { [get_name $pin] eq "CLK" } {
        lappend sinks $pin
      }
    }
  }
  foreach pin $sinks {
    set net [get_full_name [get_nets -of_objects $pin]]
    if { [lindex [split $net /] end] in $::clock_ports } {
      return 0
    }
  }
  return 1
}

# The level of a pin: the partition instance that holds it, or else own
proc level_of { pin own } {
  set parts [split [get_full_name $pin] /]
  if { [llength $parts] > 2 } {
    return [lindex $parts 0]
  }
  return $own
}

# The libraries of CHECK_LIBS, then one level (CHECK_ODB, with CHECK_SPEF if
# given) or the flat sampler; returns the design's name for the reports
proc read_check_design {} {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  if { [info exists ::env(CHECK_ODB)] } {
    read_db $::env(CHECK_ODB)
    if { [info exists ::env(CHECK_SPEF)] } {
      read_spef $::env(CHECK_SPEF)
    }
    return [current_design]
  }
  read_flat_design $::env(CHECK_NETLISTS) $::env(CHECK_PARASITICS)
  return "[current_design], flat"
}

# The SRAM macros have a typical view only and take 10% each way, on their
# checks as well as their delays, as the partitions' constraints give them;
# the top's constraints name no macro, so flat timing repeats it
proc derate_srams {} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
  set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]
}
