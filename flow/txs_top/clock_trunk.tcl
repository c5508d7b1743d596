# Top before the tree: the common steps, then the core clock's trunk

source $::env(FLOW_COMMON)/clock_tree_pre.tcl
source $::env(FLOW_COMMON)/floorplan_util.tcl

# Trunks of clk, from its port on the north edge above the channel between
# the bank columns, on wide M6 and M7 wires. One buffer at the port drives
# the banks' four clock pins straight down the channel. A second one feeds
# the trunks to the middle of the own logic and to the filter's clock pin,
# and a buffer at the end of each starts a tree, which the tree builder
# builds and balances, the filter by its view.
#
# The trunk buffers and nets are kept from the tree builder, which otherwise
# moved the buffers to the far ends of their trunks and added a root of its
# own. The filter's trunk is planned too: built by the tree builder, the long
# branch was priced on lower layers than it was routed on and came out 25 ps
# early. The banks' pins leave the net while the tree is built, as the SRAM
# pins do in the partitions, and clock_tree_post.tcl joins them again. With
# the banks on the tree the own registers came out 60 to 70 ps after the
# banks' registers and over the 300 ps of insertion.

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set port_net [[$block findBTerm clk] getNet]

# A buffer named after the net it drives, NAME_buffer
proc trunk_buffer { name master x y input } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  $inst setLocation [expr { round($x * $micron) }] [expr { round($y * $micron) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Loads of the port: the banks, the filter and the own logic, whose middle
# the own trunk aims at
set bank_pins {}
set filter_pins {}
set own_pins {}
set own_x 0.0
set own_y 0.0
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set name [[$iterm getInst] getName]
  if { [string match u_bank* $name] } {
    lappend bank_pins $iterm
  } elseif { $name eq "u_filter" } {
    lappend filter_pins $iterm
  } else {
    lappend own_pins $iterm
    lassign [$iterm getAvgXY] - x y
    set own_x [expr { $own_x + $x }]
    set own_y [expr { $own_y + $y }]
  }
}
set micron [$block getDbUnitsPerMicron]
set own_x [expr { $own_x / [llength $own_pins] / $micron }]
set own_y [expr { $own_y / [llength $own_pins] / $micron }]

# Trunk buffers at the port
lassign [box_um [[$block findBTerm clk] getBBox]] port_x0 - port_x1 -
lassign [core_box] - - - core_y1
set port_x [expr { ($port_x0 + $port_x1) / 2 }]
set port_y [expr { $core_y1 - 1.0 }]
lassign [box_um [[lindex $filter_pins 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set filter_x [expr { ($pin_x0 + $pin_x1) / 2 }]
set filter_y [expr { ($pin_y0 + $pin_y1) / 2 }]

# With CLOCK_TRUNK_TURN_NORTH the branch buffers stand in the north margin
# above their ends, so that each branch runs straight along the margin and
# then straight down. With both at the port, the router may take the turn of
# either L, and in the eight-lane top both turned low, over the banks' pin
# rows among the top's buses. The own logic's branch then came to 118 ps.
# The four-lane top's did the same once the banks' far row had a trunk of
# its own: down the channel beside the banks' trunks and across the stack
# gap, 46 fF, and its registers reached 327 ps.
set turn_north [expr { [info exists ::env(CLOCK_TRUNK_TURN_NORTH)] && $::env(CLOCK_TRUNK_TURN_NORTH) }]
set own_trunk_x [expr { $turn_north ? $own_x : $port_x }]
set filter_trunk_x [expr { $turn_north ? $filter_x : $port_x }]

set banks [trunk_buffer clk_banks $buffer $port_x $port_y $port_net]
# With CLOCK_BANK_TRUNK_ROWS the banks whose clock pins lie lower than the
# others' take a trunk buffer of their own beside the first: on one net the
# far pins came after the near ones by the near pins' load and the last
# 38 um of trunk, and the four-lane product's far banks reached 300.8 ps of
# insertion, 7 ps after the near ones (spares-5)
set far_banks {}
set row_split [expr { [info exists ::env(CLOCK_BANK_TRUNK_ROWS)] && $::env(CLOCK_BANK_TRUNK_ROWS) }]
if { $row_split } {
  set top_pin_y [lindex [lsort -real [lmap iterm $bank_pins { lindex [$iterm getAvgXY] 2 }]] end]
  set near_pins {}
  foreach iterm $bank_pins {
    if { [lindex [$iterm getAvgXY] 2] < $top_pin_y - $micron } {
      lappend far_banks $iterm
    } else {
      lappend near_pins $iterm
    }
  }
  if { [llength $far_banks] == 0 || [llength $near_pins] == 0 } {
    error "CLOCK_BANK_TRUNK_ROWS: the banks' clock pins do not lie in two rows"
  }
  set bank_pins $near_pins
  set banks_far [trunk_buffer clk_banks_far $buffer $port_x $port_y $port_net]
}
set root [trunk_buffer clk_root $buffer $port_x $port_y $port_net]
set own_trunk [trunk_buffer clk_own_trunk $buffer $own_trunk_x $port_y [output_net $root]]
set filter_trunk [trunk_buffer clk_filter_trunk $buffer $filter_trunk_x $port_y [output_net $root]]
set own [trunk_buffer clk_own $buffer $own_x $own_y [output_net $own_trunk]]

# CLOCK_FILTER_DELAY more buffers in series in the filter's branch, beside
# its trunk buffer, for banks whose own trees are shorter than the filter's
# branch allows for. In the eight-lane top, with the turn in the north margin
# and no such buffer, the filter's registers came 51 ps before the banks'.
set filter_feed [output_net $filter_trunk]
set delay_buffers {}
set delays [expr { [info exists ::env(CLOCK_FILTER_DELAY)] ? $::env(CLOCK_FILTER_DELAY) : 0 }]
for { set index 1 } { $index <= $delays } { incr index } {
  set delay [trunk_buffer clk_filter_delay$index $buffer $filter_trunk_x $port_y $filter_feed]
  lappend delay_buffers $delay
  set filter_feed [output_net $delay]
}
set filter [trunk_buffer clk_filter $buffer $filter_x $filter_y $filter_feed]
move_loads $bank_pins [output_net $banks]
if { $row_split } {
  move_loads $far_banks [output_net $banks_far]
}
# The nets that clock_tree_post.tcl joins the banks to again
set ::clock_bank_trunks [dict create]
foreach iterm $bank_pins {
  dict set ::clock_bank_trunks [[$iterm getInst] getName] clk_banks
}
foreach iterm $far_banks {
  dict set ::clock_bank_trunks [[$iterm getInst] getName] clk_banks_far
}
move_loads $filter_pins [output_net $filter]
move_loads $own_pins [output_net $own]
puts [format "Clock trunks from %.2f: own logic's to %.2f %.2f for %d loads" \
  $port_x $own_x $own_y [llength $own_pins]]

detailed_placement

set trunk_buffers [concat [list $banks $root $own_trunk $filter_trunk $own $filter] $delay_buffers]
set trunk_nets {clk_banks clk_own_trunk clk_filter_trunk}
if { $row_split } {
  lappend trunk_buffers $banks_far
  lappend trunk_nets clk_banks_far
}
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
if { $turn_north } {
  lappend trunk_nets clk_root
}
foreach delay $delay_buffers {
  lappend trunk_nets [[output_net $delay] getName]
}
foreach name [concat clk $trunk_nets] {
  set_dont_touch [get_nets $name]
}

# Twice the width and spacing were meant to halve the trunks' resistance.
# The router lays these nets at the layers' own width all the same: every
# segment of them stands as TAPER in the final DEF (spares-5 and the run
# that split the banks' trunk), so the extraction and the figures in the
# records are those of wires of the default width.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# Banks off the clock until the tree stands
foreach name [lsort -unique [dict values $::clock_bank_trunks]] {
  unset_dont_touch [get_nets $name]
}
foreach iterm [concat $bank_pins $far_banks] {
  $iterm disconnect
}
