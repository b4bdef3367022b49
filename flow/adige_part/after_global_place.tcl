source $::env(ADIGE_ROOT)/flow/common/after_global_place.tcl

# RELEASE REGIONS
# The regions only steer global placement. Legalisation would keep every
# cell outside a region out of it, including the buffers that repair adds
# later inside a rank matrix, so the groups and regions are removed here.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  utl::info FLW 153 "region [$region getName] released after global placement"
  odb::dbRegion_destroy $region
}
