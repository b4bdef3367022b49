set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo $::env(BANK_HALO)

# BANKS
# Banks 0 and 1 sit on top with their pins facing down, banks 2 and 3 below
# them mirrored so that their pins face up. The logic strip lies between.
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp {bank\D*(\d)} [$inst getName] -> index]} {
    utl::error FLW 101 "macro [$inst getName] is not a surface bank"
  }
  dict set banks $index $inst
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  utl::error FLW 102 "expected banks 0 to 3, found [lsort [dict keys $banks]]"
}

dict for {index inst} $banks {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$index % 2 == 0 ? $core_lx : $core_ux - $width}]
  if {$index < 2} {
    set y [expr {$core_uy - $height}]
    set orientation R0
  } else {
    set y $core_ly
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo -halo_width_y $halo
