# Lower-density regions around the detailed placer
#
# The detailed placer takes a blockage with a density limit for a hard one and
# empties it, so the regions are lifted before it runs and put back after.
# Only the global placer honours them.

proc lift_density_regions { } {
  set ::density_regions {}
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if { [$blockage getMaxDensity] > 0 } {
      set box [$blockage getBBox]
      lappend ::density_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
}

proc restore_density_regions { } {
  if { ![info exists ::density_regions] } {
    return
  }
  set block [ord::get_db_block]
  foreach region $::density_regions {
    lassign $region x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
  }
  unset ::density_regions
}
