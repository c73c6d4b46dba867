# ----------------------------------------------------------------------------
# post_global_place.tcl  steering regions removed, scan chains by location
# ----------------------------------------------------------------------------

# The spine regions of post_floorplan.tcl have done their work once the global
# placement stands. Left in place they would keep repair buffers and the
# legalizer out of them. The pass-through regions stay.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  if {![regexp {^(ports_|sum_|noise)} $name]} {
    continue
  }
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr count
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "post_global_place: region $name removed, $count cells released"
}

source $::env(COMMON_FLOW)/scan_stitch.tcl
