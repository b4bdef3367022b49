# The flow sources this file inside a proc, so the sizes and the pin proc
# come from pdn.tcl through the global scope.
global strap_width bus_width tap_width wide_spacing bus_clearance via_step margin_line
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_metal [$tech findLayer TopMetal2]
set spacing [expr {round($wide_spacing * $dbu)}]

proc own_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# TOPMETAL1 UNDER THE STRAPS
# Each partition pin sets a strap, and the pattern of each column of
# partitions repeats out to the die edge on its side of the middle between
# the columns.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adige_part"} continue
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_edges [lsort -integer [dict keys $columns]]
set lower_metal {}
set sources {}
foreach left $column_edges {
  set index [lsearch -exact $column_edges $left]
  set insts [dict get $columns $left]
  set right [[[lindex $insts 0] getBBox] xMax]
  set low [expr {$index == 0 ? [$die xMin] : ([[[lindex [dict get $columns [lindex $column_edges [expr {$index - 1}]]] 0] getBBox] xMax] + $left) / 2}]
  set high [expr {$index == [llength $column_edges] - 1 ? [$die xMax] : ($right + [lindex $column_edges [expr {$index + 1}]]) / 2}]
  foreach inst $insts {
    foreach name {VDD VSS} {
      foreach pin [partition_pins $inst $name] {
        lappend lower_metal [list $name {*}$pin]
        set centre [expr {([lindex $pin 0] + [lindex $pin 2]) / 2}]
        lappend sources [list 0 $centre $name]
        set pitch [expr {round(75.6 * $dbu)}]
        for {set copy [expr {$centre - $pitch}]} {$copy > $low} {incr copy -$pitch} { lappend sources [list 1 $copy $name] }
        for {set copy [expr {$centre + $pitch}]} {$copy < $high} {incr copy $pitch} { lappend sources [list 1 $copy $name] }
      }
    }
  }
}
# A strap of each rail lies over the pair of TopMetal1 in each channel
# between the columns, VSS to the west.
for {set index 1} {$index < [llength $column_edges]} {incr index} {
  set previous [dict get $columns [lindex $column_edges [expr {$index - 1}]]]
  set middle [expr {([[[lindex $previous 0] getBBox] xMax] + [lindex $column_edges $index]) / 2}]
  set offset [expr {round(($wide_spacing + $strap_width) / 2 * $dbu)}]
  lappend sources [list 0 [expr {$middle - $offset}] VSS] [list 0 [expr {$middle + $offset}] VDD]
}
foreach name {VDD VSS} {
  foreach box [own_boxes [$block findNet $name] TopMetal1] {
    lappend lower_metal [list $name {*}$box]
  }
}

# STRAPS
# The straps over the partitions' pins come first. A repeated strap that
# cannot keep 5 um to the other rail is narrowed or left out.
set straps {}
foreach source [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $sources]]] {
  lassign $source rank centre name
  set half [expr {round($strap_width * $dbu / 2)}]
  foreach strap $straps {
    lassign $strap lx ux other
    if {$other eq $name} continue
    if {$ux <= $centre} {
      set half [expr {min($half, $centre - $ux - $spacing)}]
    } elseif {$lx >= $centre} {
      set half [expr {min($half, $lx - $centre - $spacing)}]
    } else {
      set half -1
    }
  }
  if {$half < round(1.6 * $dbu)} continue
  set merged 0
  foreach index [lsearch -all -exact -index 2 $straps $name] {
    lassign [lindex $straps $index] lx ux
    if {$lx <= $centre + $half && $centre - $half <= $ux} {
      lset straps $index [list [expr {min($lx, $centre - $half)}] [expr {max($ux, $centre + $half)}] $name]
      set merged 1
    }
  }
  if {!$merged} { lappend straps [list [expr {$centre - $half}] [expr {$centre + $half}] $name] }
}
set straps [lsort -integer -index 0 $straps]

# BUS PIECES
# Each edge is cut into five pieces in the free space between two straps.
# The first cut halves the west strip, whose logic is dense and which has
# only two straps of each rail, so that its rows draw each rail from both
# edges. The other cuts share the rest of the width evenly. The pieces
# alternate between the rails, VDD first on the north edge and VSS first on
# the south, and each carries one tap at its middle, so both rails
# alternate along both edges.
set west_strip [tcl::mathfunc::min {*}$column_edges]
set bounds [list [$die xMin]]
for {set cut 1} {$cut < 5} {incr cut} {
  set first [expr {([$die xMin] + $west_strip) / 2}]
  set wanted [expr {$cut == 1 ? $first : $first + ($cut - 1) * ([$die xMax] - $first) / 4}]
  set best ""
  for {set index 1} {$index < [llength $straps]} {incr index} {
    set left [lindex $straps [expr {$index - 1}] 1]
    set right [lindex $straps $index 0]
    if {$right - $left < $spacing} continue
    set middle [expr {($left + $right) / 2}]
    if {$best eq "" || abs($middle - $wanted) < abs($best - $wanted)} { set best $middle }
  }
  lappend bounds $best
}
lappend bounds [$die xMax]

# Each piece stops short of the core edge, so that the row over the margin
# keeps room for a line of the other rail (below).
set core [$block getCoreArea]
set bus [expr {round($bus_width * $dbu)}]
set line [expr {round($margin_line * $dbu)}]
set line_inset [expr {round(3.0 * $dbu)}]
set edge_gap [expr {$line_inset + $line + $spacing}]
set pieces {}
foreach edge {north south} {
  for {set piece 0} {$piece < 5} {incr piece} {
    set name [expr {($piece % 2 == 0) == ($edge eq "north") ? "VDD" : "VSS"}]
    set lx [expr {[lindex $bounds $piece] + ($piece > 0 ? $spacing / 2 : 0)}]
    set ux [expr {[lindex $bounds [expr {$piece + 1}]] - ($piece < 4 ? $spacing / 2 : 0)}]
    set ly [expr {$edge eq "north" ? [$core yMax] - $edge_gap - $bus : [$core yMin] + $edge_gap}]
    lappend pieces [list $edge $name $lx $ly $ux [expr {$ly + $bus}]]
  }
}

proc bus_piece {pieces edge x} {
  foreach piece $pieces {
    lassign $piece side name lx ly ux uy
    if {$side eq $edge && $x >= $lx && $x <= $ux} { return $piece }
  }
  return ""
}

# TOPMETAL2
# A strap joins the bus piece of its own rail and stops short of the other
# rail's piece.
set clearance [expr {round($bus_clearance * $dbu)}]
set upper_metal {}
foreach strap $straps {
  lassign $strap lx ux name
  set centre [expr {($lx + $ux) / 2}]
  lassign [bus_piece $pieces north $centre] - north_name - north_ly
  lassign [bus_piece $pieces south $centre] - south_name - - - south_uy
  set uy [expr {$north_name eq $name ? $north_ly : $north_ly - $clearance}]
  set ly [expr {$south_name eq $name ? $south_uy : $south_uy + $clearance}]
  lappend upper_metal [list $name $lx $ly $ux $uy]
}
foreach piece $pieces {
  lappend upper_metal [lrange $piece 1 end]
}

# MARGIN LINES
# The row between a partition and the die edge is as long as the die. Over
# each bus piece a line of the other rail serves it, and joins that rail's
# next piece to the east with a step down. The last line lies over the east
# strip, whose TopMetal1 joins it to its rail. A tap of the piece below
# passes the line in a gap.
set step_width [expr {round(10.0 * $dbu)}]
foreach edge {north south} {
  set edge_pieces [lsearch -all -inline -exact -index 0 $pieces $edge]
  set line_ly [expr {$edge eq "north" ? [$core yMax] - $line_inset - $line : [$core yMin] + $line_inset}]
  set line_uy [expr {$line_ly + $line}]
  for {set piece 0} {$piece < 5} {incr piece} {
    lassign [lindex $edge_pieces $piece] - name lx ly ux uy
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    set start [expr {$piece == 0 ? $lx : $lx + $step_width + $spacing}]
    set stop $ux
    if {$piece < 4} {
      lassign [lindex $edge_pieces [expr {$piece + 1}]] - - next_lx next_ly - next_uy
      set stop [expr {$next_lx + $step_width}]
      if {$edge eq "north"} {
        lappend upper_metal [list $other $next_lx [expr {$next_uy - $spacing}] $stop $line_uy]
      } else {
        lappend upper_metal [list $other $next_lx $line_ly $stop [expr {$next_ly + $spacing}]]
      }
    }
    set tap [expr {($lx + $ux) / 2}]
    set half_tap [expr {min(round($tap_width * $dbu / 2), ($ux - $lx) / 2 - $spacing)}]
    foreach {low high} [list $start [expr {$tap - $half_tap - $spacing}] [expr {$tap + $half_tap + $spacing}] $stop] {
      if {$high > $low} { lappend upper_metal [list $other $low $line_ly $high $line_uy] }
    }
  }
}

foreach shape $upper_metal {
  lassign $shape name lx ly ux uy
  set swire [lindex [[$block findNet $name] getSWires] 0]
  odb::dbSBox_create $swire $top_metal $lx $ly $ux $uy STRIPE
}

# VIAS
# TopVia2 arrays of one column wherever TopMetal2 covers a line of
# TopMetal1 of its own rail, one array every via_step along the overlap.
# The cut, spacing and enclosures are those of the arrays pdngen draws.
proc via_sizes {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value {0.9 1.06 0.5 0.65} { expr {round($value * $dbu)} }]
}

proc array_via {rows} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set name supply_topvia2_${rows}x1
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  lassign [via_sizes] cut cut_spacing enclosure side_enclosure
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $cut_spacing
  $params setYCutSpacing $cut_spacing
  $params setXBottomEnclosure $side_enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutRows $rows
  $params setNumCutCols 1
  $via setViaParams $params
  return $via
}

proc rows_in {height} {
  lassign [via_sizes] cut cut_spacing enclosure
  return [expr {($height - 2 * $enclosure + $cut_spacing) / ($cut + $cut_spacing)}]
}

lassign [via_sizes] cut cut_spacing enclosure side_enclosure
set step [expr {round($via_step * $dbu)}]
set vias 0
foreach line $lower_metal {
  lassign $line name lx ly ux uy
  if {$ux - $lx < $cut + 2 * $side_enclosure} continue
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach shape [lsearch -all -inline -exact -index 0 $upper_metal $name] {
    lassign $shape - top_lx top_ly top_ux top_uy
    if {$top_lx > $lx || $top_ux < $ux} continue
    set low [expr {max($ly, $top_ly)}]
    set high [expr {min($uy, $top_uy)}]
    if {$high - $low < $step} {
      if {[rows_in [expr {$high - $low}]] < 1} continue
      odb::dbSBox_create $swire [array_via [rows_in [expr {$high - $low}]]] [expr {($lx + $ux) / 2}] [expr {($low + $high) / 2}] STRIPE
      incr vias
      continue
    }
    for {set y [expr {$low + $step / 2}]} {$y + $step / 2 <= $high} {incr y $step} {
      odb::dbSBox_create $swire [array_via [rows_in $step]] [expr {($lx + $ux) / 2}] $y STRIPE
      incr vias
    }
  }
}

# TAPS
# The supply pins are the taps only, one at the middle of each bus piece.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
}
for {set piece 0} {$piece < 10} {incr piece} {
  lassign [lindex $pieces $piece] edge name lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set half_tap [expr {min(round($tap_width * $dbu / 2), ($ux - $lx) / 2 - $spacing)}]
  set low [expr {$edge eq "north" ? $ly : [$die yMin]}]
  set high [expr {$edge eq "north" ? [$die yMax] : $uy}]
  set swire [lindex [[$block findNet $name] getSWires] 0]
  odb::dbSBox_create $swire $top_metal [expr {$x - $half_tap}] $low [expr {$x + $half_tap}] $high STRIPE
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin $top_metal [expr {$x - $half_tap}] $low [expr {$x + $half_tap}] $high
  $bpin setPlacementStatus FIRM
}
utl::info FLW 172 [format "TopMetal2: %d straps, bus pieces from %s um, %d via arrays, five taps per rail" \
  [llength $straps] [join [lmap bound $bounds { format %.2f [expr {$bound / double($dbu)}] }] " "] $vias]

source $::env(ADIGE_ROOT)/flow/common/after_pdn.tcl
