# Spare flops of the grid and the ring node, and the compare region's flops
# on the ungated clock, leave the clock while the tree is built, and each is
# hung on the nearest leaf of its clock's tree after it. Sinks where logic
# may never come would draw the tree out to them, and every register is
# balanced to the farthest: on spares-3 the four-lane bank's tree came out
# 17 ps deeper than with the same spares and no flops in the clusters, and
# the flat insertion delay at two banks 1 ps over the 300 ps limit.

proc spare_clock_iterms { } {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_(c[0-9]+|ring|cmp)_flop[0-9]+$} [$inst getName]] } {
      set iterm [$inst findITerm CLK]
      if { [$iterm getNet] != "NULL" } {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc lift_spare_clocks { } {
  set ::spare_clock_roots {}
  foreach iterm [spare_clock_iterms] {
    lappend ::spare_clock_roots [[$iterm getInst] getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
  puts "Spare clocks: [expr { [llength $::spare_clock_roots] / 2 }] spare flops off the clock until the tree stands"
}

# Nets of a clock's tree below its root net, through buffers only, that
# clock registers
proc spare_clock_leaves { root } {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
        incr registers
      } elseif { [string match BUF* [$master getName]] } {
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
    if { $registers > 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_centre { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

proc hang_spare_clocks { } {
  if { ![info exists ::spare_clock_roots] } {
    return
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set leaves_of [dict create]
  foreach { name root } $::spare_clock_roots {
    if { ![dict exists $leaves_of $root] } {
      set root_net [$block findNet $root]
      if { $root_net == "NULL" } {
        error "spare clocks: no net $root to hang [$name] on"
      }
      set leaves {}
      foreach net [spare_clock_leaves $root_net] {
        set centre [net_driver_centre $net]
        if { $centre ne {} } {
          lappend leaves [list $net {*}$centre]
        }
      }
      if { [llength $leaves] == 0 } {
        error "spare clocks: no leaf of the tree below $root"
      }
      dict set leaves_of $root $leaves
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set best ""
    foreach leaf [dict get $leaves_of $root] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    [$inst findITerm CLK] connect $best
    puts [format "Spare clocks: %s on %s, %.1f um from its driver" $name [$best getName] \
      [expr { double($best_distance) / $micron }]]
  }
  unset ::spare_clock_roots
}
