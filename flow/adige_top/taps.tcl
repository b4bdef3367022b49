# SUPPLY TAPS
# Five taps per rail on TopMetal2, alternating between the north and the
# south edge. Each tap is a 5 um pad in the margin between the die edge and
# the core, on the end of a full-height TopMetal1 strap of its own net (in the
# strips and the vertical channel), so that it crosses no strap of the other
# net. The five straps are spread evenly over the ones there are.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set metal [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set pad [expr {5 * $dbu}]

foreach {name first_side} {VDD north VSS south} {
  set net [$block findNet $name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] $swire]
      }
    }
  }
  # pdngen leaves pins where the straps meet the die edge, and only the taps
  # may be pins.
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  } else {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set straps [lsort -integer -index 0 -unique $straps]
  if {[llength $straps] < 5} {
    utl::error FLW 173 "$name has only [llength $straps] full-height TopMetal1 straps, 5 needed"
  }
  for {set tap 0} {$tap < 5} {incr tap} {
    lassign [lindex $straps [expr {(2 * $tap + 1) * [llength $straps] / 10}]] x swire
    set north [expr {($tap % 2 == 0) == ($first_side eq "north")}]
    set outer [expr {$north ? [$die yMax] : [$die yMin]}]
    set inner [expr {$north ? [$core yMax] : [$core yMin]}]
    set ly [expr {min($outer, $inner)}]
    set uy [expr {max($outer, $inner)}]
    odb::dbSBox_create $swire $metal [expr {$x - $pad / 2}] $ly [expr {$x + $pad / 2}] $uy STRIPE
    odb::dbSBox_create $swire $via $x [expr {($ly + $uy) / 2}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal [expr {$x - $pad / 2}] $ly [expr {$x + $pad / 2}] $uy
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 172 "$name: five TopMetal2 taps, first on the $first_side edge"
}

source $::env(ADIGE_ROOT)/flow/common/checks.tcl
check_supplies floorplan
