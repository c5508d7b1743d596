# Bank pins: east edge, above the chroma data macro

source $::env(FLOW_COMMON)/floorplan_util.tcl

set chroma_data [instances_of fakeram7_64x256]
lassign [box_um [$chroma_data getBBox]] cd_x0 cd_y0 cd_x1 cd_y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1

set low [expr { $cd_y1 + 1.0 }]
set high [expr { $die_y1 - 1.0 }]

set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region right:$low-$high
puts "[llength $names] pins on the east edge from $low to $high"
