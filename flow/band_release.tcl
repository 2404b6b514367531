# Unit regions off
# Legalization, the clock tree and repair add cells that belong to no group,
# and a fence would push them far away, so the groups go once global
# placement has given every unit its place. The region boxes stay in the
# database as a record, for the floorplan check.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}
