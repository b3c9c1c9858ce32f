# The regions steer global placement only. Detailed placement treats a region as a fence for every
# other cell, and the port buffers and repair buffers that global placement left inside one could
# not be legalized (368 cells), so each region is removed here and its group kept as a record.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    $region removeGroup $group
  }
  puts "Released region [$region getName]"
  odb::dbRegion_destroy $region
}
