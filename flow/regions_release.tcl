# Unit regions released

# Free the cells of the global placement regions, so that repair, the clock
# tree and later steps may place buffers anywhere
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "Regions: [$region getName] released"
  odb::dbRegion_destroy $region
}
