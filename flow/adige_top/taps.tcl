# SUPPLY TAPS
# Five taps per rail on TopMetal2, at a tenth, three tenths and so on of the
# die width. VDD starts on the north edge and VSS on the south, so each rail
# alternates between the edges and the two rails alternate along each edge.
# The flow sources this file inside a proc, so the sizes from pdn.tcl are
# taken from the global scope.
global tap_width wide_spacing
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal [$tech findLayer TopMetal2]
set half_tap [expr {round($tap_width * $dbu / 2)}]
set gap [expr {$half_tap + round($wide_spacing * $dbu)}]

# The piece of a rail's outermost TopMetal2 line on an edge that spans x.
proc bus_at {net edge x} {
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box xMin] > $x || [$box xMax] < $x} continue
      lappend pieces [list [expr {[$box yMin] + [$box yMax]}] $box]
    }
  }
  set pieces [lsort -integer -index 0 $pieces]
  return [lindex [expr {$edge eq "north" ? [lindex $pieces end] : [lindex $pieces 0]}] 1]
}

# The tap of the inner bus passes the outer bus in a gap. The outer bus is
# cut there, and its vias under the gap go with it, since their TopMetal2
# cover would touch the tap.
proc cut_bus {box low high} {
  set swire [$box getSWire]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
  foreach via [$swire getWires] {
    if {![$via isVia]} continue
    if {[$via xMax] > $low && [$via xMin] < $high && [$via yMax] > $ly && [$via yMin] < $uy} {
      odb::dbSBox_destroy $via
    }
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $lx $ly $low $uy STRIPE
  odb::dbSBox_create $swire $layer $high $ly $ux $uy STRIPE
}

foreach {name first_edge} {VDD north VSS south} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }

  for {set tap 0} {$tap < 5} {incr tap} {
    set edge [expr {($tap % 2 == 0) == ($first_edge eq "north") ? "north" : "south"}]
    set x [expr {[$die xMin] + (2 * $tap + 1) * [$die dx] / 10}]
    set outer_net [$block findNet [expr {$edge eq "north" ? "VDD" : "VSS"}]]
    set target [bus_at $net $edge $x]
    if {$outer_net ne $net} {
      set outer [bus_at $outer_net $edge $x]
      cut_bus $outer [expr {$x - $gap}] [expr {$x + $gap}]
    }
    if {$edge eq "north"} {
      set ly [$target yMin]
      set uy [$die yMax]
    } else {
      set ly [$die yMin]
      set uy [$target yMax]
    }
    set swire [$target getSWire]
    odb::dbSBox_create $swire $metal [expr {$x - $half_tap}] $ly [expr {$x + $half_tap}] $uy STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal [expr {$x - $half_tap}] $ly [expr {$x + $half_tap}] $uy
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 172 "$name: five TopMetal2 taps of $tap_width um, first on the $first_edge edge"
}

source $::env(ADIGE_ROOT)/flow/common/after_pdn.tcl
