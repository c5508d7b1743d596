# Partitions: west strip of own logic, bank columns A and B, filter east

source $::env(FLOW_COMMON)/floorplan_util.tcl

# Gaps in microns
set channel 11.5
set stack_gap 2.16
set east_margin 5.4

lassign [core_box] core_x0 core_y0 core_x1 core_y1

set filter [instances_of txs_filter]
foreach inst [instances_of txs_bank 4] {
  set bank([$inst getName]) $inst
}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  if { ![info exists bank($name)] } {
    error "no bank instance $name"
  }
}

lassign [master_size $bank(u_bank0)] bank_width bank_height
lassign [master_size $filter] filter_width filter_height

# Columns centred in the core height
set column_height [expr { 2 * $bank_height + $stack_gap }]
set south [expr { $core_y0 + ($core_y1 - $core_y0 - $column_height) / 2 }]
set north [expr { $south + $bank_height + $stack_gap }]
set middle [expr { $south + $bank_height + $stack_gap / 2 }]

# From the east edge westwards; the strip keeps what is left
set filter_x [expr { $core_x1 - $east_margin - $filter_width }]
set column_b [expr { $filter_x - $channel - $bank_width }]
set column_a [expr { $column_b - $channel - $bank_width }]
puts [format "West strip %.2f um wide" [expr { $column_a - $core_x0 }]]

# Pin edges of both columns face the channel between them, and each bank's
# pins lie next to the stack gap, so the texel buses cross column B on M6
# near the middle of the column and meet the filter's west edge there
place_fixed $bank(u_bank0) $column_a $north MX
place_fixed $bank(u_bank1) $column_a $south R0
place_fixed $bank(u_bank2) $column_b $north R180
place_fixed $bank(u_bank3) $column_b $south MY

# Filter on the middle of column B, one channel east of it
set filter_y [expr { $middle - $filter_height / 2 }]
place_fixed $filter $filter_x $filter_y R0

# Own logic region
# Global placement holds every cell of the top's own netlist to a square
# against the west side of column A, centred on the column, so that each
# clock gate's group of registers spans tens of microns and not the whole
# strip (lift_region.tcl drops it after global placement). At own_density
# the synthesized cells leave room for the tree, the hold buffers and repair.
set own_density 0.42
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set own_cells {}
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  lappend own_cells $inst
  set own_area [expr { $own_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
}

set site_width 0.054
set row_height 0.27
set side [expr { sqrt($own_area / $own_density) }]
set own_x1 [expr { $column_a - [lindex $::env(MACRO_PLACE_HALO) 0] }]
set own_x0 [expr { $own_x1 - round($side / $site_width) * $site_width }]
set own_y0 [expr { $core_y0 + round(($middle - $side / 2 - $core_y0) / $row_height) * $row_height }]
set own_y1 [expr { $own_y0 + round($side / $row_height) * $row_height }]

set region [odb::dbRegion_create $block own_logic]
odb::dbBox_create $region [expr { round($own_x0 * $micron) }] [expr { round($own_y0 * $micron) }] \
  [expr { round($own_x1 * $micron) }] [expr { round($own_y1 * $micron) }]
set group [odb::dbGroup_create $region own_logic]
foreach inst $own_cells {
  $group addInst $inst
}
puts [format "Own logic region %.2f %.2f %.2f %.2f um: %d cells, %.0f um2, %.0f%%" \
  $own_x0 $own_y0 $own_x1 $own_y1 [llength $own_cells] $own_area \
  [expr { 100.0 * $own_area / (($own_x1 - $own_x0) * ($own_y1 - $own_y0)) }]]
