# Regions after the top's global placement

# The regions only steer global placement. Repair buffers join no group, and
# inside a region they would be legalized far from their loads, so the
# regions are dropped before repair and detailed placement.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
