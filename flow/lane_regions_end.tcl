# LANE REGIONS ENDED
# The regions only steer global placement. They are removed before the
# placement's repair, because the legaliser would push every buffer that
# repairs add for a lane's nets out of the lane's region.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if { [string match lane_* [$group getName]] } {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if { [string match lane_* [$region getName]] } {
    odb::dbRegion_destroy $region
  }
}

source [file join [file dirname [info script]] scan_enable.tcl]
