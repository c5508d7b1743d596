# Own logic region, after global placement
#
# The region steers global placement only. The legalizer keeps every cell
# outside a group out of it, and took the buffers of the first repair up to
# 274 um away, so the region goes before repair.

set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    puts "Region [$region getName]: [llength [$group getInsts]] cells placed inside, region lifted"
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
