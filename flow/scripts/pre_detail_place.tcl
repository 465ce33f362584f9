# Register file region

# Release the region of global placement
set block [ord::get_db_block]
set group [$block findGroup register_file]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
set region [$block findRegion register_file]
if {$region ne "NULL"} {
  odb::dbRegion_destroy $region
}
