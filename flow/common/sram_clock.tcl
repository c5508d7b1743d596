# SRAM clock pins: their lead before the tree, and their place on it after

source $::env(FLOW_COMMON)/floorplan_util.tcl

proc sram_clock_iterms { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $::env(SRAM_MASTERS) {
      if { [string match $pattern $master] } {
        lappend found [$inst findITerm clk]
        break
      }
    }
  }
  return $found
}

proc sram_clock_pins { } {
  set pins {}
  foreach iterm [sram_clock_iterms] {
    lappend pins [get_pins [[$iterm getInst] getName]/clk]
  }
  return $pins
}

# Ideal clock of the SRAMs, SRAM_CLOCK_LEAD ahead, for the steps before the tree
proc lead_sram_clocks { } {
  set pins [sram_clock_pins]
  if { [llength $pins] > 0 } {
    set_clock_latency [expr { -$::env(SRAM_CLOCK_LEAD) }] $pins
  }
}

# Rising clock arrival at a pin at one corner, midway between early and late
proc rise_arrival { pin corner } {
  set clock [get_name [lindex [all_clocks] 0]]
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Nets of the ungated tree, from the clock port down through buffers, as
# {net driver_pin driver_term depth}; clock gates and what hangs below them
# are left out
proc clock_tree_nets { } {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
  set bterm [$block findBTerm $port]
  set queue [list [list [$bterm getNet] [get_ports $port] $bterm 0]]
  set nets {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lappend nets $entry
    lassign $entry net driver term depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] [get_pins [$inst getName]/[[$output getMTerm] getName]] \
            $output [expr { $depth + 1 }]]
        }
      }
    }
  }
  return $nets
}

proc term_center { term } {
  set box [$term getBBox]
  return [list [to_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [to_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc buffer_at_tap { } {
  return [info exists ::env(SRAM_CLOCK_TAP_BUFFERS)]
}

proc sram_clock_prefix { iterm } {
  return [string map {. _ / _} [[$iterm getInst] getName]]_clock
}

# A net below an SRAM clock buffer, which goes when that SRAM is hung again
proc sram_clock_net { net } {
  foreach term [$net getITerms] {
    if { ![$term isOutputSignal] } {
      continue
    }
    foreach iterm [sram_clock_iterms] {
      if { [string match [sram_clock_prefix $iterm]* [[$term getInst] getName]] } {
        return 1
      }
    }
  }
  return 0
}

# Pin of a tree net nearest to a point, as the place of that net's tap
proc tap_point { net x y } {
  set best {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    lassign [term_center $term] term_x term_y
    set distance [expr { abs($term_x - $x) + abs($term_y - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $term_x $term_y]
    }
  }
  return [lrange $best 1 2]
}

# Buffers from a net of the tree to an SRAM clock pin. One buffer is placed
# just in front of the pin. With SRAM_CLOCK_TAP_BUFFERS another one sits at
# the tap and drives the long wire, so that the tree only sees its input. The
# cells are given in that order, from the tap.
proc feed_sram_clock { iterm net cells } {
  set inst [$iterm getInst]
  set name [sram_clock_prefix $iterm]
  lassign [term_center $iterm] x y
  switch [pin_side $inst] {
    left { set x [expr { $x - 1.0 }] }
    right { set x [expr { $x + 1.0 }] }
    bottom { set y [expr { $y - 1.0 }] }
    top { set y [expr { $y + 1.0 }] }
  }
  set places [list [list $x $y]]
  if { [buffer_at_tap] } {
    set places [list [tap_point $net $x $y] [list $x $y]]
  }
  $iterm connect $net
  foreach place $places cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/clk] \
      -location $place -buffer_name $name -net_name $name
  }
}

# Buffers and nets between an SRAM clock pin and the tree, from the pin up
proc sram_clock_chain { iterm } {
  set buffers {}
  set nets {}
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set buffer ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set buffer [$other getInst]
      }
    }
    if { $buffer eq "" || ([llength $buffers] > 0 &&
         ![string match [sram_clock_prefix $iterm]* [$buffer getName]]) } {
      break
    }
    lappend buffers $buffer
    lappend nets $net
    set net [[$buffer findITerm A] getNet]
  }
  return [list $buffers $nets]
}

proc unfeed_sram_clock { iterm } {
  lassign [sram_clock_chain $iterm] buffers nets
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  $iterm disconnect
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# Global routes of the nets that a trial changes, and their parasitics, or
# placement estimates with SRAM_CLOCK_TAP_BUFFERS
proc route_trial { script } {
  if { [buffer_at_tap] } {
    uplevel 1 $script
    estimate_parasitics -placement
    return
  }
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Arrivals at the drivers of the tree's nets, as {net arrival place depth}
proc tree_arrivals { } {
  set tree {}
  foreach entry [clock_tree_nets] {
    lassign $entry net driver term depth
    lappend tree [list $net [rise_arrival $driver slow] [term_center $term] $depth]
  }
  return $tree
}

# The search for one SRAM: each trial corrects the guess of what the wire
# and buffer add, and the buffer size is tried last on the best point. With
# tap buffers every net of the tree is tried, and then every pair of sizes.
proc hang_sram_clock { iterm target tree } {
  set cells $::env(SRAM_CLOCK_BUFFERS)
  set start [lindex $cells 0]
  if { [buffer_at_tap] } {
    set start [list [lindex $::env(SRAM_CLOCK_TAP_BUFFERS) 0] $start]
  }
  set pin [get_pins [[$iterm getInst] getName]/clk]
  lassign [term_center $iterm] pin_x pin_y
  set added 50.0
  set per_um 0.3
  set tried {}
  set best {}
  set lowest [expr { [info exists ::env(SRAM_CLOCK_MIN_LEVEL)] ? $::env(SRAM_CLOCK_MIN_LEVEL) : 0 }]
  set trials [expr { [buffer_at_tap] ? [llength $tree] : 6 }]
  for { set trial 0 } { $trial < $trials } { incr trial } {
    set ranked {}
    foreach entry $tree {
      lassign $entry net arrival place depth
      if { $net in $tried || $depth < $lowest || ([buffer_at_tap] && [sram_clock_net $net]) } {
        continue
      }
      lassign $place x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      set guess [expr { $arrival + $added + $per_um * $distance }]
      lappend ranked [list [expr { abs($guess - $target) }] $net $guess $depth]
    }
    if { [llength $ranked] == 0 } {
      break
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] score net guess depth
    lappend tried $net
    route_trial { feed_sram_clock $iterm $net $start }
    set reached [rise_arrival $pin slow]
    route_trial { unfeed_sram_clock $iterm }
    set added [expr { $added + $reached - $guess }]
    set miss [expr { abs($reached - $target) }]
    if { $best eq "" || $miss < [lindex $best 0] } {
      set best [list $miss $net $start $reached $depth]
    }
  }

  lassign $best miss net
  set sizes [lrange $cells 1 end]
  if { [buffer_at_tap] } {
    set sizes {}
    foreach tap_cell $::env(SRAM_CLOCK_TAP_BUFFERS) {
      foreach pin_cell $cells {
        lappend sizes [list $tap_cell $pin_cell]
      }
    }
    set sizes [lrange $sizes 1 end]
  }
  foreach cell $sizes {
    route_trial { feed_sram_clock $iterm $net $cell }
    set reached [rise_arrival $pin slow]
    route_trial { unfeed_sram_clock $iterm }
    if { abs($reached - $target) < [lindex $best 0] } {
      set best [list [expr { abs($reached - $target) }] $net $cell $reached [lindex $best 4]]
    }
  }

  lassign $best miss net cell reached depth
  route_trial { feed_sram_clock $iterm $net $cell }
  puts [format "SRAM clock: %s from %s (level %d) through %s, at %.1f ps" \
    [[$iterm getInst] getName] [$net getName] $depth [join $cell " and "] $reached]
}

# Each SRAM whose clock pin was taken off before the tree gets a buffer from
# the point of the tree that brings its clock SRAM_CLOCK_LEAD ahead of the
# registers' mean arrival at the slow corner. Trials are timed on global
# routes, since placement estimates of these long clock wires came out up to
# 25 ps slower than the routed wires. The new buffers load the tree and move
# the registers' mean by up to 10 ps, so the SRAM furthest off is hung again
# while one is more than 5 ps off.
#
# With SRAM_CLOCK_TAP_BUFFERS the tree sees only the input of the buffer at
# the tap. Trials are then timed on placement estimates, because incremental
# global routes in the placed bank detoured these wires by 40 to 50 um that
# the router did not take.
proc hang_sram_clocks { } {
  set loose {}
  foreach iterm [sram_clock_iterms] {
    if { [$iterm getNet] == "NULL" } {
      lappend loose $iterm
    }
  }
  if { [llength $loose] == 0 } {
    return
  }

  if { [buffer_at_tap] } {
    estimate_parasitics -placement
  } else {
    set_routing_layers -signal $::env(SRAM_SIGNAL_LAYERS) -clock $::env(SRAM_CLOCK_LAYERS)
    set_global_routing_layer_adjustment $::env(SRAM_SIGNAL_LAYERS) 0.25
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }

  set clock [get_name [lindex [all_clocks] 0]]
  set lead $::env(SRAM_CLOCK_LEAD)
  set mean [mean_clock_arrival $clock slow]
  set target [expr { $mean - $lead }]
  puts [format "SRAM clock: registers at %.1f ps, SRAMs aimed at %.1f ps" $mean $target]
  set tree [tree_arrivals]
  foreach iterm $loose {
    hang_sram_clock $iterm $target $tree
  }

  # Up to four more tries, each on the SRAM furthest off
  for { set again 0 } { $again < 4 } { incr again } {
    set mean [mean_clock_arrival $clock slow]
    set worst {}
    foreach iterm $loose {
      set off [expr { abs($mean - [rise_arrival [get_pins [[$iterm getInst] getName]/clk] slow] - $lead) }]
      if { $worst eq "" || $off > [lindex $worst 0] } {
        set worst [list $off $iterm]
      }
    }
    lassign $worst off iterm
    if { $off <= 5.0 } {
      break
    }
    puts [format "SRAM clock: %s %.1f ps off, hung again" [[$iterm getInst] getName] $off]
    route_trial { unfeed_sram_clock $iterm }
    hang_sram_clock $iterm [expr { $mean - $lead }] [tree_arrivals]
  }

  # The buffers and their nets stay as hung through every later repair
  foreach iterm [sram_clock_iterms] {
    lassign [sram_clock_chain $iterm] buffers nets
    foreach buffer $buffers {
      set_dont_touch [get_cells [$buffer getName]]
    }
    foreach net $nets {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  report_sram_clocks $::env(REPORTS_DIR)/sram_clocks_hung.rpt
  estimate_parasitics -placement
}

# Each SRAM's clock arrival against the registers' mean, at every corner
proc report_sram_clocks { file } {
  set clock [get_name [lindex [all_clocks] 0]]
  set channel [open $file w]
  puts $channel [format "%-32s %-8s %10s %10s %8s" instance corner sram_ps mean_ps lead_ps]
  foreach iterm [sram_clock_iterms] {
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock $corner]
      set reached [rise_arrival [get_pins [[$iterm getInst] getName]/clk] $corner]
      puts $channel [format "%-32s %-8s %10.1f %10.1f %8.1f" [[$iterm getInst] getName] $corner \
        $reached $mean [expr { $mean - $reached }]]
    }
  }
  close $channel
  puts [exec cat $file]
}
