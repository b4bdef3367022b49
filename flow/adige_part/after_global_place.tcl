source $::env(ADIGE_ROOT)/flow/common/after_global_place.tcl

# RELEASE ANCHORS
# The key and rank registers fixed by anchors.tcl only steer global
# placement. They become movable again, so that legalisation, repair and the
# clock tree treat them like every other register.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isFixed] || ![[$inst getMaster] isSequential]} continue
  foreach pattern {u_window.g_inner* u_window.g_outer* u_inner_rank.rank* u_outer_rank.rank*} {
    if {[string match $pattern [$inst getName]]} {
      $inst setPlacementStatus PLACED
      incr released
      break
    }
  }
}
utl::info FLW 154 "$released anchored registers released after global placement"
