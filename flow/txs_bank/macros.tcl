# Bank macros, keep-outs and the low-density region at the tag compare

source $::env(FLOW_COMMON)/floorplan_util.tcl

# Margins in microns
set halo 0.54
set pin_keepout 3.0
set dense_keepout 5.0
set write_keepout 8.0
set luma_column 12.0
set compare_width 16.0
set compare_depth 8.0
set compare_density 40

lassign [core_box] core_x0 core_y0 core_x1 core_y1

set luma_data [instances_of fakeram_256x128]
set chroma_data [instances_of fakeram7_64x256]
set luma_tag [instances_of fakeram7_128x64]
set chroma_tag [instances_of fakeram_32x46]

# Luma data on the west edge, centred, mirrored so that its pins face east
lassign [master_size $luma_data] width height
set y [expr { $core_y0 + ($core_y1 - $core_y0 - $height) / 2 }]
lassign [place_fixed $luma_data $core_x0 $y MY] ld_x0 ld_y0 ld_x1 ld_y1

# Chroma data in the south-east corner, pins facing west
lassign [master_size $chroma_data] width height
lassign [place_fixed $chroma_data [expr { $core_x1 - $width }] $core_y0 R0] \
  cd_x0 cd_y0 cd_x1 cd_y1

# Tags on the north edge with their pin edges facing each other across the
# compare logic. A column of logic is left in front of the luma data's
# address and write pins, which the luma tag would otherwise face.
lassign [master_size $luma_tag] width height
set x [expr { $ld_x1 + $pin_keepout + $luma_column }]
lassign [place_fixed $luma_tag $x [expr { $core_y1 - $height }] MY] lt_x0 lt_y0 lt_x1 lt_y1

lassign [master_size $chroma_tag] width height
set x [expr { $lt_x1 + $compare_width }]
lassign [place_fixed $chroma_tag $x [expr { $core_y1 - $height }] R0] ct_x0 ct_y0 ct_x1 ct_y1

# Keep-outs in front of the pin edges
foreach inst [list $luma_data $luma_tag $chroma_tag] {
  pin_edge_keepout $inst $pin_keepout $halo
}

# The 64x256 has its 512 data pins on every M4 track, so each wire has to
# leave its track within the keep-out. The write band gets the deepest one.
pin_edge_keepout $chroma_data $dense_keepout $halo
pin_band_keepout $chroma_data {wd_in*} $write_keepout 1.0

# Room for a later change of the compare: lower density between the tags.
# The region stays clear of the rows' end caps, which the detailed placer
# would otherwise report as fixed cells under a blockage.
set region [list [expr { $lt_x1 + $pin_keepout + 1.0 }] [expr { $lt_y0 - $compare_depth }] \
  [expr { $ct_x0 - $pin_keepout - 1.0 }] [expr { $core_y1 - 1.0 }]]
create_blockage -region $region -max_density $compare_density
puts "Compare region at $region, max density $compare_density%"
