# Scan chains stitched by clock group and location, after the first global
# placement
#
# SCAN_CHAINS lists each clock domain as port:first:count, where first is the
# lowest scan_in bit of the domain. Every chain starts and ends near the edge
# named by SCAN_ANCHOR_EDGE, where its ports will be placed.

set block [ord::get_db_block]
set max_chain_length 1000
set bin_width 3.0

set ::scan_async_ports {}
if { [info exists ::env(SCAN_ASYNC_PORTS)] } {
  set ::scan_async_ports $::env(SCAN_ASYNC_PORTS)
}

# First placement
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  puts "Scan: $unplaced cells unplaced, placing without ports first"
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The input port that a clock pin hangs on, through buffers and clock gates
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" } {
      set iterm $clock_pin
    } else {
      set inputs [signal_inputs $inst]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# True if the net's logic cone reaches a flop of another domain or an
# asynchronous port; results are kept per net and domain
proc reaches_other_domain { net domain } {
  if { $net == "NULL" } {
    return 0
  }
  set key "[$net getId]:$domain"
  if { [info exists ::scan_cone($key)] } {
    return $::scan_cone($key)
  }
  set ::scan_cone($key) 0
  set result 0
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in $::scan_async_ports } {
      set result 1
    }
  }
  set driver [driver_of $net]
  if { !$result && $driver ne "" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || [$master getType] ne "CORE" } {
      set clock_pin [$inst findITerm CLK]
      if { $clock_pin != "NULL" && [clock_root $clock_pin] ne $domain } {
        set result 1
      }
    } else {
      foreach iterm [signal_inputs $inst] {
        if { [reaches_other_domain [$iterm getNet] $domain] } {
          set result 1
          break
        }
      }
    }
  }
  set ::scan_cone($key) $result
  return $result
}

# True for a crossing endpoint, such as a synchroniser's first stage
proc crosses_domain { flop domain } {
  return [reaches_other_domain [[$flop findITerm D] getNet] $domain]
}

proc scan_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name for a scan chain"
  }
  return $bterm
}

# Order within one chain: out from the anchor edge in the lower half of the
# band, back in the upper half, in narrow serpentine columns
proc serpentine { flops bin_width } {
  set sorted [lsort -real -index 2 $flops]
  set half [expr { [llength $sorted] / 2 }]
  set order {}
  foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] \
    outward {1 0} {
    set bins [dict create]
    foreach entry $part {
      set bin [expr { int(floor([lindex $entry 1] / $bin_width)) }]
      dict lappend bins $bin $entry
    }
    set keys [lsort -integer [dict keys $bins]]
    if { !$outward } {
      set keys [lreverse $keys]
    }
    set ascending 1
    foreach key $keys {
      set column [lsort -real -index 2 [dict get $bins $key]]
      if { !$ascending } {
        set column [lreverse $column]
      }
      lappend order {*}$column
      set ascending [expr { !$ascending }]
    }
  }
  return $order
}

# Order within one chain by clock group: the flops on one clock net (the
# domain's root or one clock gate's output) form a serpentine loop of their
# own, and the loops follow each other along the band. The tree gives one
# group's flops nearby leaves, while two groups' leaves came out up to 18 ps
# apart at the top (ring_clk, gated against free), so a link between groups
# needs hold delay and a link inside one mostly doesn't.
proc clock_group_order { band bin_width } {
  set groups [dict create]
  foreach entry $band {
    set net [[[lindex $entry 0] findITerm CLK] getNet]
    dict lappend groups [$net getName] $entry
  }
  set keyed {}
  dict for {name entries} $groups {
    set sum 0.0
    foreach entry $entries {
      set sum [expr { $sum + [lindex $entry 2] }]
    }
    lappend keyed [list $name [expr { $sum / [llength $entries] }]]
  }
  set order {}
  foreach key [lsort -real -index 1 $keyed] {
    lappend order {*}[serpentine [dict get $groups [lindex $key 0]] $bin_width]
  }
  return $order
}

# Spare cells join the chains like every flop
if { [info exists ::env(SPARE_SHARE)] } {
  source $::env(FLOW_COMMON)/spare_cells.tcl
}

# Flops by domain, as {inst u v} with u the distance from the anchor edge
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / $micron }]
set die_y0 [expr { [$die yMin] / $micron }]
set die_x1 [expr { [$die xMax] / $micron }]
set die_y1 [expr { [$die yMax] / $micron }]
set anchor $::env(SCAN_ANCHOR_EDGE)
set flops_by_domain [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]
  switch $anchor {
    right { set u [expr { $die_x1 - $x }]; set v $y }
    left { set u [expr { $x - $die_x0 }]; set v $y }
    top { set u [expr { $die_y1 - $y }]; set v $x }
    bottom { set u [expr { $y - $die_y0 }]; set v $x }
    default { error "SCAN_ANCHOR_EDGE must be left, right, top or bottom" }
  }
  dict lappend flops_by_domain $domain [list $inst $u $v]
}

set declared {}
set report {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] domain first count
  lappend declared $domain
  if { ![dict exists $flops_by_domain $domain] } {
    error "no scan flop in clock domain $domain"
  }
  set flops [lsort -real -index 2 [dict get $flops_by_domain $domain]]
  set total [llength $flops]
  set length [expr { int(ceil(double($total) / $count)) }]
  if { $length > $max_chain_length } {
    error "domain $domain: $total flops need chains of $length, over $max_chain_length"
  }

  set bands {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    lappend bands [lrange $flops [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
  }

  # Every chain needs a flop that may end it: a band of crossing endpoints
  # alone trades its outermost flop for the nearest proper one of a neighbour
  set proper {}
  foreach band $bands {
    set found {}
    foreach entry $band {
      if { ![crosses_domain [lindex $entry 0] $domain] } {
        lappend found $entry
      }
    }
    lappend proper $found
  }
  for { set chain 0 } { $chain < $count } { incr chain } {
    if { [llength [lindex $proper $chain]] > 0 } {
      continue
    }
    set donor -1
    for { set step 1 } { $step < $count && $donor < 0 } { incr step } {
      foreach other [list [expr { $chain + $step }] [expr { $chain - $step }]] {
        if { $other >= 0 && $other < $count && [llength [lindex $proper $other]] > 1 } {
          set donor $other
          break
        }
      }
    }
    if { $donor < 0 } {
      error "domain $domain: no flop outside a crossing to end chain [expr { $first + $chain }]"
    }
    set candidates [lindex $proper $donor]
    set taken [lindex [lsort -real -index 2 $candidates] [expr { $donor > $chain ? 0 : "end" }]]
    set band [lsort -real -index 2 [lindex $bands $chain]]
    set given [lindex $band [expr { $donor > $chain ? "end" : 0 }]]
    lset bands $chain [lreplace $band [lsearch -exact $band $given] [lsearch -exact $band $given] $taken]
    set donor_band [lindex $bands $donor]
    set position [lsearch -exact $donor_band $taken]
    lset bands $donor [lreplace $donor_band $position $position $given]
    lset proper $donor [lreplace $candidates [lsearch -exact $candidates $taken] [lsearch -exact $candidates $taken]]
    lset proper $chain [list $taken]
  }

  for { set chain 0 } { $chain < $count } { incr chain } {
    set index [expr { $first + $chain }]
    set band [lindex $bands $chain]
    set order {}
    foreach entry [clock_group_order $band $bin_width] {
      lappend order [lindex $entry 0]
    }

    # A chain must not end on a crossing endpoint
    set last [expr { [llength $order] - 1 }]
    for { set i $last } { $i >= 0 } { incr i -1 } {
      if { ![crosses_domain [lindex $order $i] $domain] } {
        break
      }
    }
    if { $i < 0 } {
      error "chain $index has only crossing endpoints"
    }
    if { $i != $last } {
      set keep [lindex $order $i]
      set order [lreplace $order $i $i]
      lappend order $keep
    }

    # Stitch: scan_in, SI to the previous QN, the last QN to scan_out
    set scan_in [scan_port $block "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $previous
    }
    foreach flop $order {
      set si [$flop findITerm SI]
      if { [$si getNet] != "NULL" } {
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getName]"]
        $qn connect $previous
      }
    }

    set scan_out [scan_port $block "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if { $old != "NULL" } {
      $scan_out disconnect
      set old_driver [driver_of $old]
      if { $old_driver ne "" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
        odb::dbInst_destroy [$old_driver getInst]
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous

    lappend report [format "%2d  %-10s %5d  %s .. %s" $index $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

foreach domain [dict keys $flops_by_domain] {
  if { $domain ni $declared } {
    error "scan flops in clock domain '$domain', for which SCAN_CHAINS has no chains"
  }
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file "chain domain  length  first .. last"
foreach line $report {
  puts $file $line
  puts "Scan: $line"
}
close $file

# Constraints read again on the netlist with the spares, so that their scan
# data pins get the setup cut of every scan flop. The later placement steps
# read 2_floorplan.sdc, and the flow copies it to 3_place.sdc, so that is
# where they are written.
source $::env(LEVEL_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
