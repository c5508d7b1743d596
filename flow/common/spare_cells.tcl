# Spare cells, inserted after the first global placement and before the
# scan chains are stitched, so that the chains, the placed design and every
# check that reads it hold them. Sourced by scan_stitch.tcl.
#
# A cluster is one full set of the general types with its own tie cell. The
# level gets SPARE_SHARE of its cells in whole clusters on a grid over its
# standard-cell area (the top: over its own logic region), the top's ring
# node one cluster whose flops are on the ring clock, and the bank's compare
# region between the tag macros the set that the late change maps into,
# twice over, with flops on each plane's data stage clock.
#
# Spares are placed on free sites and fixed, so that the placer and the
# legalizer work around them. Gates and ties are dont_touch; flops are left
# free, since the clock tree builder stops at a dont_touch sink.

# The flow sources hooks inside a procedure, so the names that the procedures
# below share are declared global
global spare_block spare_db spare_micron spare_flavour spare_cluster_types spare_cluster_flops \
  spare_flop_type spare_tie_type spare_rows spare_site_width spare_taken spare_enable_net \
  spare_count spare_untouched spare_compare_box

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_micron [$spare_block getDbUnitsPerMicron]

# Types
set spare_flavour _ASAP7_75t_R
set spare_cluster_types {
  INVx1 2 BUFx4f 1 HB1xp67 1 NAND2x1 1 NOR2x1 1 AND2x2 1 AOI21x1 1 OAI21x1 1
  AO21x1 1 OA21x2 1 AO22x1 1 XOR2x1 1 XNOR2x1 1
}
set spare_cluster_flops 2
set spare_flop_type SDFHx1
set spare_tie_type TIELOx1

# The late change at both lane counts, per type at the larger count, twice
set spare_compare_types {
  AND2x2 16 AO21x1 14 XOR2x1 8 XNOR2x1 8 AND5x1 8 INVx1 6 AND3x1 6 AND4x1 6
  OA21x2 4 NOR2x1 4 AOI21x1 4 AO33x2 4 AO32x1 4 AO21x2 4 BUFx4f 2
}
set spare_compare_plane_flops 2
set spare_compare_free_flops 2
set spare_compare_per_tie 12

proc spare_master { type } {
  set master [$::spare_db findMaster $type$::spare_flavour]
  if { $master == "NULL" } {
    error "spare type $type$::spare_flavour is not loaded"
  }
  return $master
}

proc spare_box_um { box } {
  set micron $::spare_micron
  return [list [expr { [$box xMin] / double($micron) }] [expr { [$box yMin] / double($micron) }] \
    [expr { [$box xMax] / double($micron) }] [expr { [$box yMax] / double($micron) }]]
}

# Free sites
# Each row keeps its taken intervals, in database units: fixed cells (taps,
# end caps) and hard blockages at first, then every spare placed.
set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_rows [lsort -integer -index 2 $spare_rows]
set spare_site_width [[[lindex [lindex $spare_rows 0] 0] getSite] getWidth]
array set spare_taken {}

proc spare_take { row_index x0 x1 } {
  lappend ::spare_taken($row_index) [list $x0 $x1]
}

proc spare_is_free { row_index x0 x1 } {
  lassign [lindex $::spare_rows $row_index] row rx0 ry0 rx1 ry1
  if { $x0 < $rx0 || $x1 > $rx1 } {
    return 0
  }
  if { [info exists ::spare_taken($row_index)] } {
    foreach interval $::spare_taken($row_index) {
      lassign $interval t0 t1
      if { $x0 < $t1 && $x1 > $t0 } {
        return 0
      }
    }
  }
  return 1
}

proc spare_take_box { x0 y0 x1 y1 } {
  set index 0
  foreach entry $::spare_rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if { $ry0 < $y1 && $ry1 > $y0 } {
      spare_take $index $x0 $x1
    }
    incr index
  }
}

foreach inst [$spare_block getInsts] {
  if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$spare_block getBlockages] {
  if { [$blockage getMaxDensity] == 0 && ![$blockage isSoft] } {
    set box [$blockage getBBox]
    spare_take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The row whose span holds y, or -1
proc spare_row_at { y } {
  set index 0
  foreach entry $::spare_rows {
    if { $y >= [lindex $entry 2] && $y < [lindex $entry 4] } {
      return $index
    }
    incr index
  }
  return -1
}

# Places inst on the free sites of a row nearest to x, with a site's gap on
# each side, within x_min..x_max; returns 1 if it fits
proc spare_place_in_row { inst row_index x x_min x_max } {
  lassign [lindex $::spare_rows $row_index] row rx0 ry0 rx1 ry1
  set site $::spare_site_width
  set width [[$inst getMaster] getWidth]
  set lo [expr { max($rx0, $x_min) }]
  set hi [expr { min($rx1, $x_max) - $width }]
  if { $hi < $lo } {
    return 0
  }
  set start [expr { $rx0 + (($x - $width / 2 - $rx0) / $site) * $site }]
  set steps [expr { ($hi - $lo) / $site + 1 }]
  for { set step 0 } { $step <= $steps } { incr step } {
    foreach sign { 1 -1 } {
      set x0 [expr { $start + $sign * $step * $site }]
      if { $x0 < $lo || $x0 > $hi } {
        continue
      }
      if { [spare_is_free $row_index [expr { $x0 - $site }] [expr { $x0 + $width + $site }]] } {
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 $ry0
        $inst setPlacementStatus FIRM
        spare_take $row_index $x0 [expr { $x0 + $width }]
        return 1
      }
    }
  }
  return 0
}

# Places inst as near to x, y as the rows allow, rows in order of distance
proc spare_place_near { inst x y { box {} } } {
  if { $box eq {} } {
    set core [$::spare_block getCoreArea]
    set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  }
  lassign $box bx0 by0 bx1 by1
  set candidates {}
  set index 0
  foreach entry $::spare_rows {
    lassign $entry row rx0 ry0 rx1 ry1
    if { $ry0 >= $by0 && $ry1 <= $by1 } {
      lappend candidates [list $index [expr { abs(($ry0 + $ry1) / 2 - $y) }]]
    }
    incr index
  }
  foreach candidate [lsort -integer -index 1 $candidates] {
    if { [spare_place_in_row $inst [lindex $candidate 0] $x $bx0 $bx1] } {
      return
    }
  }
  error "no free site for spare [$inst getName] near [expr { $x / double($::spare_micron) }] [expr { $y / double($::spare_micron) }]"
}

# Cells and nets
set spare_enable_net [[$spare_block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set spare_count 0
set spare_untouched {}

proc spare_tie { name x y box } {
  set tie [odb::dbInst_create $::spare_block [spare_master $::spare_tie_type] ${name}_tie]
  spare_place_near $tie $x $y $box
  set net [odb::dbNet_create $::spare_block ${name}_tie_lo]
  [$tie findITerm L] connect $net
  lappend ::spare_untouched $tie $net
  incr ::spare_count
  return $net
}

proc spare_gate { name type tie_net x y box } {
  set inst [odb::dbInst_create $::spare_block [spare_master $type] $name]
  spare_place_near $inst $x $y $box
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $tie_net
    }
  }
  lappend ::spare_untouched $inst
  incr ::spare_count
  return $inst
}

proc spare_flop { name clock_net tie_net x y box } {
  set inst [odb::dbInst_create $::spare_block [spare_master $::spare_flop_type] $name]
  spare_place_near $inst $x $y $box
  [$inst findITerm D] connect $tie_net
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $::spare_enable_net
  incr ::spare_count
  return $inst
}

# One cluster about x, y (database units): the tie first, then the types
# and the flops outward from it, over four rows so that it stays compact
proc spare_cluster { name x y clock_net { box {} } } {
  set tie_net [spare_tie $name $x $y $box]
  set row_height [expr { [lindex [lindex $::spare_rows 0] 4] - [lindex [lindex $::spare_rows 0] 2] }]
  set index 0
  foreach { type count } $::spare_cluster_types {
    for { set n 0 } { $n < $count } { incr n } {
      set row_y [expr { $y + (($index % 4) - 1) * $row_height }]
      spare_gate ${name}_[string tolower $type]_$n $type $tie_net $x $row_y $box
      incr index
    }
  }
  for { set n 0 } { $n < $::spare_cluster_flops } { incr n } {
    set row_y [expr { $y + (($index % 4) - 1) * $row_height }]
    spare_flop ${name}_flop$n $clock_net $tie_net $x $row_y $box
    incr index
  }
}

# Level's own cells, for the share
set spare_own_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr spare_own_cells
}
set spare_cluster_size [expr { [tcl::mathop::+ {*}[dict values $spare_cluster_types]] + $spare_cluster_flops + 1 }]
set spare_clusters [expr { int(ceil($::env(SPARE_SHARE) * $spare_own_cells / double($spare_cluster_size))) }]
set spare_clock_net [[$spare_block findBTerm $::env(SPARE_CLOCK)] getNet]
if { $spare_clock_net == "NULL" } {
  error "no net on the clock port $::env(SPARE_CLOCK) for the spare flops"
}
set spare_report {}

# Compare region of the bank: between the tag macros' keep-outs, from the
# lower tag's bottom edge to the top of the core, a micron inside each side
set spare_compare_box {}
if { [info exists ::env(SPARE_COMPARE_PLANES)] && $::env(SPARE_COMPARE_PLANES) ne "" } {
  set luma_tag [$spare_block findInst u_luma_tag.u_macro]
  set chroma_tag [$spare_block findInst u_chroma_tag.u_macro]
  if { $luma_tag == "NULL" || $chroma_tag == "NULL" } {
    error "the compare region needs both tag macros"
  }
  set x0 [[$luma_tag getBBox] xMax]
  set x1 [[$chroma_tag getBBox] xMin]
  foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage getInstance] == $luma_tag } {
      set x0 [expr { max($x0, [$box xMax]) }]
    } elseif { [$blockage getInstance] == $chroma_tag } {
      set x1 [expr { min($x1, [$box xMin]) }]
    }
  }
  set margin $spare_micron
  set spare_compare_box [list [expr { $x0 + $margin }] \
    [expr { min([[$luma_tag getBBox] yMin], [[$chroma_tag getBBox] yMin]) }] \
    [expr { $x1 - $margin }] [expr { [[$spare_block getCoreArea] yMax] - $margin }]]
  lassign $spare_compare_box cx0 cy0 cx1 cy1
  if { $cx1 - $cx0 < 4 * $spare_micron } {
    error "compare region between the tag keep-outs is [expr { ($cx1 - $cx0) / double($spare_micron) }] um wide"
  }

  # Each plane's data stage clock: the gate output that clocks data_way
  set flop_clocks {}
  foreach plane $::env(SPARE_COMPARE_PLANES) {
    set found {}
    foreach inst [$spare_block getInsts] {
      if { [string match u_${plane}.data_way* [$inst getName]] && [[$inst getMaster] isSequential] } {
        lappend found $inst
      }
    }
    if { [llength $found] != 1 } {
      error "expected one data_way register in plane $plane, found [llength $found]"
    }
    set gated [[[lindex $found 0] findITerm CLK] getNet]
    set gate ""
    foreach iterm [$gated getITerms] {
      if { [$iterm isOutputSignal] } {
        set gate [$iterm getInst]
      }
    }
    if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
      error "the data_way register of plane $plane is not clocked by a clock gate"
    }
    for { set n 0 } { $n < $spare_compare_plane_flops } { incr n } {
      lappend flop_clocks spare_cmp_${plane}_flop$n $gated
    }
    lappend spare_report "compare region: $spare_compare_plane_flops flops on [$gated getName] ([$gate getName])"
  }
  for { set n 0 } { $n < $spare_compare_free_flops } { incr n } {
    lappend flop_clocks spare_cmp_flop$n $spare_clock_net
  }

  # Interleaved by type, so that each type spreads over the region, and laid
  # on every other row from the top down, evenly along each row
  set queue {}
  set remaining $spare_compare_types
  while { [llength $remaining] > 0 } {
    set next {}
    foreach { type count } $remaining {
      lappend queue $type
      if { $count > 1 } {
        lappend next $type [expr { $count - 1 }]
      }
    }
    set remaining $next
  }
  foreach { type count } $spare_cluster_types {
    lappend queue $type
  }
  set rows {}
  set index 0
  foreach entry $spare_rows {
    if { [lindex $entry 2] >= $cy0 && [lindex $entry 4] <= $cy1 } {
      lappend rows $index
    }
    incr index
  }
  set rows [lreverse $rows]
  set used_rows {}
  for { set i 0 } { $i < [llength $rows] } { incr i 2 } {
    lappend used_rows [lindex $rows $i]
  }
  set cells [expr { [llength $queue] + [llength $flop_clocks] / 2 }]
  set per_row [expr { int(ceil(double($cells) / [llength $used_rows])) }]
  set slots {}
  foreach row_index $used_rows {
    set y [lindex [lindex $spare_rows $row_index] 2]
    for { set k 0 } { $k < $per_row } { incr k } {
      lappend slots [list [expr { $cx0 + ($cx1 - $cx0) * (2 * $k + 1) / (2 * $per_row) }] $y]
    }
  }

  # Flops first, on the slots nearest the region's middle, then the gates;
  # one tie for every spare_compare_per_tie gates, in the middle of its group
  set slot 0
  set middle_rows [lsort -integer -index 1 [lmap s $slots { list $s [expr { abs([lindex $s 1] - ($cy0 + $cy1) / 2) }] }]]
  set flop_slots [lrange [lmap s $middle_rows { lindex $s 0 }] 0 [expr { [llength $flop_clocks] / 2 - 1 }]]
  set tie_net ""
  set group 0
  set in_group 0
  set gate_slots [lsearch -all -inline -not -exact $slots {}]
  foreach s $flop_slots {
    set gate_slots [lsearch -all -inline -not -exact $gate_slots $s]
  }
  set box $spare_compare_box
  set n 0
  foreach type $queue {
    lassign [lindex $gate_slots $slot] x y
    if { $in_group == 0 } {
      set group_end [expr { min($slot + $spare_compare_per_tie, [llength $queue]) - 1 }]
      set middle [lindex $gate_slots [expr { ($slot + $group_end) / 2 }]]
      set tie_net [spare_tie spare_cmp_g$group {*}$middle $box]
      incr group
    }
    spare_gate spare_cmp_[string tolower $type]_$n $type $tie_net $x $y $box
    incr n
    incr slot
    set in_group [expr { ($in_group + 1) % $spare_compare_per_tie }]
  }
  foreach { name clock } $flop_clocks s $flop_slots {
    if { $s eq "" } {
      set s [lindex $flop_slots end]
    }
    set flop_tie [spare_tie ${name} {*}$s $box]
    spare_flop $name $clock $flop_tie {*}$s $box
  }
  lappend spare_report [format "compare region %.2f %.2f %.2f %.2f: %d gates, %d flops, %d ties" \
    {*}[lmap v $spare_compare_box { expr { $v / double($spare_micron) } }] [llength $queue] \
    [expr { [llength $flop_clocks] / 2 }] [expr { $group + [llength $flop_clocks] / 2 }]]
}

# Grid of clusters
# The grid region is cut into square cells, and every cell that holds free
# standard-cell sites over at least a quarter of its area gets a cluster, at
# the free site nearest the centre of the cell's free sites. The pitch is the
# largest at which that gives at least spare_clusters clusters, so that they
# cover the area around the macros as evenly as the lattice allows.
if { [info exists ::env(SPARE_GRID_REGION)] && $::env(SPARE_GRID_REGION) ne "" } {
  set region [$spare_block findRegion $::env(SPARE_GRID_REGION)]
  if { $region == "NULL" } {
    error "no region $::env(SPARE_GRID_REGION) for the spare grid"
  }
  set box [lindex [$region getBoundaries] 0]
  set grid_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
} else {
  set core [$spare_block getCoreArea]
  set grid_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $grid_box gx0 gy0 gx1 gy1

# Free sites a micron apart, each with room for a cluster's widest cells
set candidates {}
set row_index 0
set row_height [expr { [lindex [lindex $spare_rows 0] 4] - [lindex [lindex $spare_rows 0] 2] }]
set compare_margin [expr { 2 * $spare_micron }]
foreach entry $spare_rows {
  lassign $entry row rx0 ry0 rx1 ry1
  if { $ry0 >= $gy0 && $ry1 <= $gy1 } {
    for { set x [expr { max($rx0, $gx0) + $spare_micron }] } { $x < min($rx1, $gx1) - $spare_micron } { incr x $spare_micron } {
      if { $spare_compare_box ne {} } {
        lassign $spare_compare_box cx0 cy0 cx1 cy1
        if { $x > $cx0 - $compare_margin && $x < $cx1 + $compare_margin &&
             $ry0 > $cy0 - $compare_margin && $ry0 < $cy1 + $compare_margin } {
          continue
        }
      }
      if { [spare_is_free $row_index [expr { $x - 20 * $spare_site_width }] [expr { $x + 20 * $spare_site_width }]] } {
        lappend candidates [list $x $ry0]
      }
    }
  }
  incr row_index
}

proc spare_grid { pitch box candidates row_height } {
  lassign $box x0 y0 x1 y1
  set columns [expr { max(1, int(floor(($x1 - $x0) / $pitch))) }]
  set rows [expr { max(1, int(floor(($y1 - $y0) / $pitch))) }]
  set step_x [expr { ($x1 - $x0) / double($columns) }]
  set step_y [expr { ($y1 - $y0) / double($rows) }]
  set full [expr { $step_x / $::spare_micron * $step_y / $row_height }]
  array set cells {}
  foreach point $candidates {
    lassign $point x y
    set i [expr { min($columns - 1, int(($x - $x0) / $step_x)) }]
    set j [expr { min($rows - 1, int(($y - $y0) / $step_y)) }]
    lappend cells($j,$i) $point
  }
  set points {}
  for { set j 0 } { $j < $rows } { incr j } {
    for { set i 0 } { $i < $columns } { incr i } {
      if { ![info exists cells($j,$i)] || [llength $cells($j,$i)] < 0.25 * $full } {
        continue
      }
      set centre_x [expr { [tcl::mathop::+ {*}[lmap point $cells($j,$i) { lindex $point 0 }]] / [llength $cells($j,$i)] }]
      set centre_y [expr { [tcl::mathop::+ {*}[lmap point $cells($j,$i) { lindex $point 1 }]] / [llength $cells($j,$i)] }]
      set best ""
      foreach point $cells($j,$i) {
        set d [expr { abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) }]
        if { $best eq "" || $d < $best_distance } {
          set best $point
          set best_distance $d
        }
      }
      lappend points $best
    }
  }
  return $points
}

set grid_points {}
if { $spare_clusters > 0 } {
  if { [llength $candidates] == 0 } {
    error "no free standard-cell site for the spare grid"
  }
  set high [expr { max($gx1 - $gx0, $gy1 - $gy0) }]
  set low [expr { $spare_micron }]
  for { set i 0 } { $i < 30 } { incr i } {
    set pitch [expr { ($high + $low) / 2.0 }]
    if { [llength [spare_grid $pitch $grid_box $candidates $row_height]] >= $spare_clusters } {
      set low $pitch
    } else {
      set high $pitch
    }
  }
  set grid_pitch $low
  set grid_points [spare_grid $grid_pitch $grid_box $candidates $row_height]
  set index 0
  foreach point $grid_points {
    spare_cluster [format spare_c%02d $index] {*}$point $spare_clock_net
    incr index
  }
  lappend spare_report [format "grid: %d clusters of %d cells at a pitch of %.2f um over %.2f %.2f %.2f %.2f" \
    [llength $grid_points] $spare_cluster_size [expr { $grid_pitch / double($spare_micron) }] \
    {*}[lmap v $grid_box { expr { $v / double($spare_micron) } }]]
}

# Ring node of the top: one cluster at the ring domain's flops
if { [info exists ::env(SPARE_RING_CLOCK)] && $::env(SPARE_RING_CLOCK) ne "" } {
  set ring_net [[$spare_block findBTerm $::env(SPARE_RING_CLOCK)] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set ring_flops 0
  foreach inst [$spare_block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    if { [clock_root [$inst findITerm CLK]] ne $::env(SPARE_RING_CLOCK) } {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr ring_flops
  }
  if { $ring_flops == 0 } {
    error "no flop on $::env(SPARE_RING_CLOCK) to place the ring node's spares by"
  }
  set x [expr { int($sum_x / $ring_flops) }]
  set y [expr { int($sum_y / $ring_flops) }]
  spare_cluster spare_ring $x $y $ring_net
  lappend spare_report [format "ring node: one cluster at %.2f %.2f, flops on %s (%d ring flops)" \
    [expr { $x / double($spare_micron) }] [expr { $y / double($spare_micron) }] $::env(SPARE_RING_CLOCK) $ring_flops]
}

# Gates, ties and tie nets are dont_touch once connected, since a dont_touch
# cell or net refuses new connections
global_connect
foreach object $spare_untouched {
  $object setDoNotTouch 1
}
lappend spare_report "$spare_count spare cells for $spare_own_cells cells of the level"
set file [open $::env(REPORTS_DIR)/spare_cells.rpt w]
foreach line $spare_report {
  puts $file $line
  puts "Spares: $line"
}
close $file
