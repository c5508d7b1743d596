# Filter pins: each bank's texels on the side and at the end of the column
# where that bank's pins are, results east, scan south

source $::env(FLOW_COMMON)/floorplan_util.tcl

lassign [die_box] die_x0 die_y0 die_x1 die_y1
set third [expr { ($die_y1 - $die_y0) / 3.0 }]
set lower [expr { $die_y0 + $third }]
set upper [expr { $die_y1 - $third }]

# Column A (banks 0 and 1) to the west, column B (banks 2 and 3) to the east;
# the north banks have their pins at the top, the south ones at the bottom
set_io_pin_constraint -pin_names [ports_matching tex_luma0* tex_chroma0*] -region left:$upper-$die_y1
set_io_pin_constraint -pin_names [ports_matching tex_luma1* tex_chroma1*] -region left:$die_y0-$lower
set_io_pin_constraint -pin_names [ports_matching tex_luma2* tex_chroma2*] -region right:$upper-$die_y1
set_io_pin_constraint -pin_names [ports_matching tex_luma3* tex_chroma3*] -region right:$die_y0-$lower

# Side data and matrix from the top's own logic, west of column A
set_io_pin_constraint -pin_names [ports_matching clk rst_n hold_* smp_* mat_*] -region left:$lower-$upper
set_io_pin_constraint -pin_names [ports_matching res_* stall_full] -region right:$lower-$upper
set_io_pin_constraint -pin_names [ports_matching scan_*] -region bottom:*
