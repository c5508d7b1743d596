# Partitions: west strip of own logic, bank column A, filter, bank column B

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

# Both columns and the filter share the same vertical span
set column_height [expr { 2 * $bank_height + $stack_gap }]
if { abs($filter_height - $column_height) > 0.01 } {
  error "filter height $filter_height differs from the bank column's $column_height"
}
set south [expr { $core_y0 + ($core_y1 - $core_y0 - $column_height) / 2 }]
set north [expr { $south + $bank_height + $stack_gap }]

# From the east edge westwards; the strip keeps what is left
set column_b [expr { $core_x1 - $east_margin - $bank_width }]
set filter_x [expr { $column_b - $channel - $filter_width }]
set column_a [expr { $filter_x - $channel - $bank_width }]
puts [format "West strip %.2f um wide" [expr { $column_a - $core_x0 }]]

# Every bank faces the filter with its pin edge
place_fixed $bank(u_bank0) $column_a $north R0
place_fixed $bank(u_bank1) $column_a $south MX
place_fixed $filter $filter_x $south R0
place_fixed $bank(u_bank2) $column_b $north MY
place_fixed $bank(u_bank3) $column_b $south R180
