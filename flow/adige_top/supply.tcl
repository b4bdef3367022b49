# The flow sources this file inside a proc, so the sizes and the pin proc
# come from pdn.tcl through the global scope.
global strap_width bus_width tap_width wide_spacing bus_clearance via_step margin_line bar_width pin_depth \
  bridge_width rail_clearance tm1_pitch stack_height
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

# SLOTTED METAL
# The kit asks for a slit in TopMetal2 wider than 30 um (Slt.c.TM2), and
# OpenDB has no slit layer. Buses and taps are therefore drawn as bars of at
# most bar_width with wide_spacing between them, so that no 30 um square of
# metal is left.
proc bar_spans {low high widest gap} {
  set count [expr {int(ceil(double($high - $low + $gap) / ($widest + $gap)))}]
  set width [expr {($high - $low - ($count - 1) * $gap) / $count / 10 * 10}] ;# on a 10 nm grid
  set spans {}
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$low + $index * ($width + $gap)}]
    lappend spans [list $start [expr {$index == $count - 1 ? $high : $start + $width}]]
  }
  return $spans
}

set bar [expr {round($bar_width * $dbu)}]
set taps {}
foreach piece $pieces {
  lassign $piece edge name lx ly ux uy
  set x [expr {($lx + $ux) / 2}]
  set half_tap [expr {min(round($tap_width * $dbu / 2), ($ux - $lx) / 2 - $spacing)}]
  lappend taps [list $edge $name [expr {$x - $half_tap}] [expr {$x + $half_tap}]]
}

proc tap_over {taps edge lx ux margin} {
  foreach tap $taps {
    lassign $tap side - tap_lx tap_ux
    if {$side eq $edge && $lx < $tap_ux + $margin && $ux > $tap_lx - $margin} { return 1 }
  }
  return 0
}

# TOPMETAL2
# A strap joins the bus piece of its own rail and stops short of the other
# rail's piece. It runs across the whole piece to tie the bars together,
# except beside a tap, whose own bars do that. There it ends on the first
# bar, since a strap over the gap between two tap bars would fill it.
set clearance [expr {round($bus_clearance * $dbu)}]
set upper_metal {}
foreach strap $straps {
  lassign $strap lx ux name
  set centre [expr {($lx + $ux) / 2}]
  lassign [bus_piece $pieces north $centre] - north_name - north_ly - north_uy
  lassign [bus_piece $pieces south $centre] - south_name - south_ly - south_uy
  set north_spans [bar_spans $north_ly $north_uy $bar $spacing]
  set south_spans [bar_spans $south_ly $south_uy $bar $spacing]
  if {$north_name ne $name} {
    set uy [expr {$north_ly - $clearance}]
  } elseif {[tap_over $taps north $lx $ux $spacing]} {
    set uy [lindex $north_spans 0 1]
  } else {
    set uy $north_uy
  }
  if {$south_name ne $name} {
    set ly [expr {$south_uy + $clearance}]
  } elseif {[tap_over $taps south $lx $ux $spacing]} {
    set ly [lindex $south_spans end 0]
  } else {
    set ly $south_ly
  }
  lappend upper_metal [list $name $lx $ly $ux $uy]
}
foreach piece $pieces {
  lassign $piece edge name lx ly ux uy
  foreach span [bar_spans $ly $uy $bar $spacing] {
    lappend upper_metal [list $name $lx {*}[lindex $span 0] $ux [lindex $span 1]]
  }
}

# Each tap runs from its piece to the die edge as bars across the edge, and
# ends in one bar along the edge, which is the supply pin. That bar keeps
# wide_spacing to the bus.
set depth [expr {round($pin_depth * $dbu)}]
set pins {}
foreach tap $taps piece $pieces {
  lassign $tap edge name tap_lx tap_ux
  lassign $piece - - - ly - uy
  set low [expr {$edge eq "north" ? $ly : [$die yMin]}]
  set high [expr {$edge eq "north" ? [$die yMax] : $uy}]
  foreach span [bar_spans $tap_lx $tap_ux $bar $spacing] {
    lappend upper_metal [list $name [lindex $span 0] $low [lindex $span 1] $high]
  }
  set pin_ly [expr {$edge eq "north" ? [$die yMax] - $depth : [$die yMin]}]
  set pin [list $name $tap_lx $pin_ly $tap_ux [expr {$pin_ly + $depth}]]
  lappend upper_metal $pin
  lappend pins $pin
}

# MARGIN LINES
# The row between a partition and the die edge is as long as the die. Over
# each bus piece a line of the other rail serves it, and joins that rail's
# next piece to the east with a step down. The last line lies over the east
# strip, whose TopMetal1 joins it to its rail. A tap of the piece below
# passes the line in a gap, and a bridge carries the line under it (below).
set step_width [expr {round(10.0 * $dbu)}]
set gaps {}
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
    set gap_lx [expr {$tap - $half_tap - $spacing}]
    set gap_ux [expr {$tap + $half_tap + $spacing}]
    foreach {low high} [list $start $gap_lx $gap_ux $stop] {
      if {$high > $low} { lappend upper_metal [list $other $low $line_ly $high $line_uy] }
    }
    lappend gaps [list $edge $other $gap_lx $gap_ux [expr {($line_ly + $line_uy) / 2}]]
  }
}

# MARGIN BRIDGES
# Under each tap the line's rail crosses on TopMetal1, over its own Metal1
# rail next to the line, and reaches one TopMetal1 strap of its rail under
# the line on each side. The tap's own TopMetal1 straps are cut around the
# bridge, just clear of their Metal1 via stacks. The piece towards the die
# edge is lengthened to 4 um, which keeps it over the TopMetal1 minimum
# width and lets it take a TopVia2 array under the tap.
set tech_layer [$tech findLayer TopMetal1]
set rail_step [expr {round($tm1_pitch * $dbu)}]
set bridge_half [expr {round($bridge_width * $dbu / 2)}]
set clear [expr {round($rail_clearance * $dbu)}]
set stub_width [expr {round(2.2 * $dbu)}]
set least [expr {round(4.0 * $dbu)}]
proc rails {name lx ux} {
  set ys {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1" || [$box getWireShapeType] ne "FOLLOWPIN"} continue
      if {[$box xMax] < $lx || [$box xMin] > $ux} continue
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return [lsort -unique -integer $ys]
}

proc holds_rail {ys low high} {
  foreach y $ys {
    if {$y > $low && $y < $high} { return 1 }
  }
  return 0
}

set bridges 0
foreach gap $gaps {
  lassign $gap edge other gap_lx gap_ux line_middle
  set own [expr {$other eq "VDD" ? "VSS" : "VDD"}]

  # The other rail's Metal1 rail nearest the line
  set rail_y ""
  foreach y [rails $other $gap_lx $gap_ux] {
    if {$rail_y eq "" || abs($y - $line_middle) < abs($rail_y - $line_middle)} { set rail_y $y }
  }
  if {$rail_y eq "" || abs($rail_y - $line_middle) > $rail_step} {
    utl::error FLW 175 "no $other rail under the margin line at x [expr {$gap_lx / double($dbu)}] um"
  }
  set bridge_ly [expr {$rail_y - $bridge_half}]
  set bridge_uy [expr {$rail_y + $bridge_half}]
  set bridge_lx [expr {max([$core xMin], $gap_lx - 2 * $rail_step)}]
  set bridge_ux [expr {min([$core xMax], $gap_ux + 2 * $rail_step)}]
  set ends 0
  foreach box [own_boxes [$block findNet $other] TopMetal1] {
    lassign $box lx ly ux uy
    if {$ly >= $bridge_uy || $uy <= $bridge_ly || $ux - $lx > $stub_width} continue
    if {$lx >= $gap_ux && $ux <= $bridge_ux} { set bridge_ux $ux; set ends [expr {$ends | 2}] }
    if {$ux <= $gap_lx && $lx >= $bridge_lx} { set bridge_lx $lx; set ends [expr {$ends | 1}] }
  }
  if {$gap_lx <= [$core xMin]} { set ends [expr {$ends | 1}] }
  if {$ends != 3} {
    utl::error FLW 176 "no $other TopMetal1 strap beside the tap at x [expr {$gap_lx / double($dbu)}] um for the bridge to reach"
  }

  set cuts {}
  foreach swire [[$block findNet $own] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box xMax] <= $bridge_lx - $clear || [$box xMin] >= $bridge_ux + $clear} continue
      if {[$box yMax] <= $bridge_ly - $clear || [$box yMin] >= $bridge_uy + $clear} continue
      lappend cuts [list $swire $box]
    }
  }
  # The piece on the partition's side always reaches the bus. The piece on
  # the edge's side is kept only where it holds a via stack of its rail.
  set own_rails [rails $own $bridge_lx $bridge_ux]
  set lower_top [expr {$bridge_ly - $clear}]
  set upper_bottom [expr {$bridge_uy + $clear}]
  foreach cut $cuts {
    lassign $cut swire box
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    odb::dbSBox_destroy $box
    if {$edge eq "north"} {
      odb::dbSBox_create $swire $tech_layer $lx $ly $ux $lower_top STRIPE
      if {[holds_rail $own_rails $upper_bottom $uy]} {
        set uy [expr {max($uy, $upper_bottom + $least)}]
        odb::dbSBox_create $swire $tech_layer $lx $upper_bottom $ux $uy STRIPE
      }
    } else {
      odb::dbSBox_create $swire $tech_layer $lx $upper_bottom $ux $uy STRIPE
      if {[holds_rail $own_rails $ly $lower_top]} {
        set ly [expr {min($ly, $lower_top - $least)}]
        odb::dbSBox_create $swire $tech_layer $lx $ly $ux $lower_top STRIPE
      }
    }
  }
  set swire [lindex [[$block findNet $other] getSWires] 0]
  odb::dbSBox_create $swire $tech_layer $bridge_lx $bridge_ly $bridge_ux $bridge_uy STRIPE
  incr bridges
}

# CHANNEL BARS
# The central channel's rows keep clear of the partitions by about 12 um, so
# over each column of partitions a TopMetal1 bar of each rail fits between
# the rows and a partition, VSS to the south and VDD to the north. Each bar
# joins every TopMetal1 strap of its rail in the channel, and so every strap
# of its rail in TopMetal2 at mid-height, whichever edge feeds it. The other
# rail's TopMetal1 straps stop short of the bar.
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set channel_low [$die yMin]
set channel_high [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adige_part"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $middle} { set channel_low [expr {max($channel_low, [$box yMax])}] }
  if {[$box yMin] > $middle} { set channel_high [expr {min($channel_high, [$box yMin])}] }
}
set stack_half [expr {round($stack_height * $dbu / 2)}]
set channel_bars 0
foreach left $column_edges {
  set right [[[lindex [dict get $columns $left] 0] getBBox] xMax]
  set ys {}
  foreach name {VDD VSS} {
    foreach y [rails $name $left $right] {
      if {$y > $channel_low && $y < $channel_high} { lappend ys $y }
    }
  }
  if {[llength $ys] < 2} { utl::error FLW 177 "no rows in the central channel over the column at x [expr {$left / double($dbu)}] um" }
  set ys [lsort -integer $ys]
  set bars [list VSS $channel_low [expr {[lindex $ys 0] - $stack_half - $clear}] \
                 VDD [expr {[lindex $ys end] + $stack_half + $clear}] $channel_high]
  foreach {name bar_ly bar_uy} $bars {
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    set bar_lx $left
    set bar_ux $right
    set cuts {}
    foreach swire [[$block findNet $other] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box xMax] <= $left - $clear || [$box xMin] >= $right + $clear} continue
        if {[$box yMax] <= $bar_ly - $clear || [$box yMin] >= $bar_uy + $clear} continue
        # The straps of the vertical channel pass the column's edge, and the
        # bar stops short of them.
        if {[$box xMin] < $left || [$box xMax] > $right} {
          if {[$box xMax] < ($left + $right) / 2} {
            set bar_lx [expr {max($bar_lx, [$box xMax] + $clear)}]
          } else {
            set bar_ux [expr {min($bar_ux, [$box xMin] - $clear)}]
          }
          continue
        }
        lappend cuts [list $swire $box]
      }
    }
    foreach cut $cuts {
      lassign $cut swire box
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
      odb::dbSBox_destroy $box
      if {$name eq "VSS"} { set ly [expr {$bar_uy + $clear}] } else { set uy [expr {$bar_ly - $clear}] }
      if {$uy > $ly} { odb::dbSBox_create $swire $tech_layer $lx $ly $ux $uy STRIPE }
    }
    set swire [lindex [[$block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $tech_layer $bar_lx $bar_ly $bar_ux $bar_uy STRIPE
    incr channel_bars
  }
}

foreach name {VDD VSS} {
  foreach box [own_boxes [$block findNet $name] TopMetal1] {
    lappend lower_metal [list $name {*}$box]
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
# The overlaps of one line are merged first, because arrays laid for two
# overlapping shapes (a line and its step, a step and a bus) put cuts on top
# of each other. The cut, spacing and enclosures are those of the arrays
# pdngen draws.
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

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

lassign [via_sizes] cut cut_spacing enclosure side_enclosure
set step [expr {round($via_step * $dbu)}]
set columns [dict create]
foreach line $lower_metal {
  lassign $line name lx ly ux uy
  if {$ux - $lx < $cut + 2 * $side_enclosure} continue
  foreach shape [lsearch -all -inline -exact -index 0 $upper_metal $name] {
    lassign $shape - top_lx top_ly top_ux top_uy
    if {$top_lx > $lx || $top_ux < $ux} continue
    set low [expr {max($ly, $top_ly)}]
    set high [expr {min($uy, $top_uy)}]
    if {$high > $low} { dict lappend columns [list $name [expr {($lx + $ux) / 2}]] [list $low $high] }
  }
}
set vias 0
dict for {column spans} $columns {
  lassign $column name x
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach span [merge_spans $spans] {
    lassign $span low high
    if {$high - $low < $step} {
      if {[rows_in [expr {$high - $low}]] < 1} continue
      odb::dbSBox_create $swire [array_via [rows_in [expr {$high - $low}]]] $x [expr {($low + $high) / 2}] STRIPE
      incr vias
      continue
    }
    for {set y [expr {$low + $step / 2}]} {$y + $step / 2 <= $high} {incr y $step} {
      odb::dbSBox_create $swire [array_via [rows_in $step]] $x $y STRIPE
      incr vias
    }
  }
}

# TAPS
# The supply pins are the taps' bars along the edge, one for each bus piece.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
}
foreach pin $pins {
  lassign $pin name lx ly ux uy
  set bpin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $bpin $top_metal $lx $ly $ux $uy
  $bpin setPlacementStatus FIRM
}
utl::info FLW 172 [format "TopMetal2: %d straps, bus pieces from %s um, %d via arrays, %d margin bridges, %d channel bars, five taps per rail" \
  [llength $straps] [join [lmap bound $bounds { format %.2f [expr {$bound / double($dbu)}] }] " "] $vias $bridges $channel_bars]

source $::env(ADIGE_ROOT)/flow/common/after_pdn.tcl
