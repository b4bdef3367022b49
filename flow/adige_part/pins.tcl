# PINS
# Every port is on the west edge, on Metal3, between the banks' keep-outs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_ly 0
set strip_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$middle < $strip_uy / 2} {
    set strip_ly [expr {max($strip_ly, [$box yMax] / double($dbu))}]
  } else {
    set strip_uy [expr {min($strip_uy, [$box yMin] / double($dbu))}]
  }
}
set halo $::env(BANK_HALO)
set low [expr {$strip_ly + $halo}]
set high [expr {$strip_uy - $halo}]
set_io_pin_constraint -pin_names [get_ports *] -region left:$low-$high
