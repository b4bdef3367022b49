# REPAIR CELLS OF THE INGRESS
# Cells that repair added inside the ingress, and that stand in the west
# strip within a row height of the band, join its group, so that the
# legaliser keeps them in the band. A buffer that repair put along a net
# that leaves the band stays out of it: joined, it was carried up to 3 mm
# back into the band. Every legalisation of the later stages calls this
# again.
proc ::join_ingress_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup ingress]
  set band [lindex [[$group getRegion] getBoundaries] 0]
  set reach [[[lindex [$block getRows] 0] getSite] getHeight]
  set strip_ux [expr {[$band xMax] + $::env(INGRESS_COLUMN) * [$block getDbUnitsPerMicron]}]
  set added 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_ingress[./]} [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    if {$x > $strip_ux || $y < [$band yMin] - $reach || $y > [$band yMax] + $reach} continue
    $group addInst $inst
    incr added
  }
  utl::info FLW 164 "$added repair cells added to the ingress band"
}
join_ingress_group
