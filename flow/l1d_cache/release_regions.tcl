# The regions only steer global placement. Buffers that repair adds join no group, and the
# legalizer would push them out of a region by up to a hundred micrometres, so the regions are
# taken off before repair and the cells stay where global placement put them.
set block [ord::get_db_block]
set count 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr count
}
puts "release_regions: $count regions taken off"
