# Procedures for the floorplan hooks of every level

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_um { box } {
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc core_box { } {
  return [box_um [[ord::get_db_block] getCoreArea]]
}

proc die_box { } {
  return [box_um [[ord::get_db_block] getDieArea]]
}

# Instances of one master, by name; the count must match
proc instances_of { master_name { count 1 } } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != $count } {
    error "expected $count instance(s) of $master_name, found [llength $found]"
  }
  return $found
}

# Port names that match any of the patterns; each pattern must match
proc ports_matching { args } {
  set names {}
  foreach pattern $args {
    set found 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        incr found
      }
    }
    if { $found == 0 } {
      error "no port matches $pattern"
    }
  }
  return $names
}

proc master_size { inst } {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Places a macro with its lower left corner at x, y and fixes it
proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [box_um [$inst getBBox]]
  puts [format "Placed %-40s %-16s %s at %s" [$inst getName] [[$inst getMaster] getName] \
    $orientation $box]
  return $box
}

# Bounding box of the pins of an instance whose names match a pattern
proc pin_span { inst pattern } {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach iterm [$inst getITerms] {
    if { ![string match $pattern [[$iterm getMTerm] getName]] } {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set x0 [expr { min($x0, $px0) }]
    set y0 [expr { min($y0, $py0) }]
    set x1 [expr { max($x1, $px1) }]
    set y1 [expr { max($y1, $py1) }]
  }
  if { $x1 < $x0 } {
    error "no pin of [$inst getName] matches $pattern"
  }
  return [list $x0 $y0 $x1 $y1]
}

# Side of the macro that carries its signal pins: left, right, bottom or top
proc pin_side { inst } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [pin_span $inst clk] px0 py0 px1 py1
  set distances [dict create \
    left [expr { abs($px0 - $x0) }] right [expr { abs($x1 - $px1) }] \
    bottom [expr { abs($py0 - $y0) }] top [expr { abs($y1 - $py1) }]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Rows cut out of a rectangle, so that taps and end caps stay outside it
proc cut_rows_under { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cut_x0 [expr { round($x0 * $micron) }]
  set cut_x1 [expr { round($x1 * $micron) }]
  set cut_y0 [expr { round($y0 * $micron) }]
  set cut_y1 [expr { round($y1 * $micron) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1 ||
         [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set pitch [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row

    set left [expr { ($cut_x0 - $row_x) / $pitch }]
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_a $site $row_x $row_y $orient HORIZONTAL $left $pitch
    }
    set start [expr { $row_x + int(ceil(double($cut_x1 - $row_x) / $pitch)) * $pitch }]
    set right [expr { ($row_x1 - $start) / $pitch }]
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_b $site $start $row_y $orient HORIZONTAL $right $pitch
    }
  }
}

# Hard placement blockage that belongs to a macro, with no rows under it
proc keepout { inst x0 y0 x1 y1 } {
  lassign [die_box] dx0 dy0 dx1 dy1
  set x0 [expr { max($x0, $dx0) }]
  set y0 [expr { max($y0, $dy0) }]
  set x1 [expr { min($x1, $dx1) }]
  set y1 [expr { min($y1, $dy1) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
  cut_rows_under $x0 $y0 $x1 $y1
}

# Keep-out of a given depth in front of the pin edge, over the whole edge
proc pin_edge_keepout { inst depth { halo 0 } } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch [pin_side $inst] {
    left { keepout $inst [expr { $x0 - $depth }] [expr { $y0 - $halo }] $x0 [expr { $y1 + $halo }] }
    right { keepout $inst $x1 [expr { $y0 - $halo }] [expr { $x1 + $depth }] [expr { $y1 + $halo }] }
    bottom { keepout $inst [expr { $x0 - $halo }] [expr { $y0 - $depth }] [expr { $x1 + $halo }] $y0 }
    top { keepout $inst [expr { $x0 - $halo }] $y1 [expr { $x1 + $halo }] [expr { $y1 + $depth }] }
  }
}

# Keep-out in front of one band of pins, for a deeper reach there
proc pin_band_keepout { inst pattern depth margin } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign [pin_span $inst $pattern] px0 py0 px1 py1
  switch [pin_side $inst] {
    left {
      keepout $inst [expr { $x0 - $depth }] [expr { $py0 - $margin }] $x0 [expr { $py1 + $margin }]
    }
    right {
      keepout $inst $x1 [expr { $py0 - $margin }] [expr { $x1 + $depth }] [expr { $py1 + $margin }]
    }
    bottom {
      keepout $inst [expr { $px0 - $margin }] [expr { $y0 - $depth }] [expr { $px1 + $margin }] $y0
    }
    top {
      keepout $inst [expr { $px0 - $margin }] $y1 [expr { $px1 + $margin }] [expr { $y1 + $depth }]
    }
  }
}
