set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($::env(BANK_HALO) * $dbu)}]

# STRIP
# The logic strip lies between the two bank rows, inside their keep-outs.
set core [$block getCoreArea]
set strip_ly [$core yMin]
set strip_uy [$core yMax]
set dout_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set strip_ly [expr {max($strip_ly, [$box yMax] + $halo_dbu)}]
  } else {
    set strip_uy [expr {min($strip_uy, [$box yMin] - $halo_dbu)}]
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
      set pin [$iterm getBBox]
      lappend dout_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
  }
}
if {[llength $dout_x] != 256} {
  utl::error FLW 151 "expected 256 bank data pins, found [llength $dout_x]"
}
set dout_centre [expr {[tcl::mathop::+ {*}$dout_x] / 256}]

# UNITS
# Synthesis flattens the partition, so only the registers keep the unit in
# their names. Every other cell joins the unit of the first register it
# reaches forwards, found by walking back from each unit's register inputs.
# The walk stops at registers, clock gates, ports and macros.
set patterns {
  u_window.g_inner* window u_window.g_outer* window
  u_inner_rank.rank* inner u_outer_rank.rank* outer
}
set front {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} continue
  foreach {pattern unit} $patterns {
    if {[string match $pattern [$inst getName]]} {
      set unit_of_cell($inst) $unit
      lappend front $inst
      break
    }
  }
}

while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set unit $unit_of_cell($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [info exists unit_of_cell($cell)]} continue
        set unit_of_cell($cell) $unit
        lappend next $cell
      }
    }
  }
  set front $next
}

# ZONES
# The window sits on the centre of the banks' data pins, with the inner rank
# matrix to its west and the outer one to its east. Each zone takes its
# unit's share of the movable cell area as its share of the strip width, so
# the zones fill like the rest of the strip.
set movable_area 0
foreach unit {window inner outer} { set unit_area($unit) 0 }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set movable_area [expr {$movable_area + $area}]
  if {[info exists unit_of_cell($inst)]} {
    set unit $unit_of_cell($inst)
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
  }
}
foreach unit {window inner outer} {
  set zone_width($unit) [expr {[$core dx] * $unit_area($unit) / $movable_area}]
}
set window_west [expr {$dout_centre - $zone_width(window) / 2}]
set window_east [expr {$dout_centre + $zone_width(window) / 2}]

# ANCHORS
# Each ring's key registers and its rank registers are fixed side by side in
# the middle of the ring's matrix zone. A key fans out to a row and a column
# of its matrix, about 40 comparators, so the matrix is drawn around its keys
# and the window's single loads reach out to them. after_global_place.tcl
# releases the anchors before legalisation.
set rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $strip_ly && $y + [[$row getSite] getHeight] <= $strip_uy} {
    lappend rows [list $row $y]
  }
}
# The two rows at each strip edge hold the capture flops.
set rows [lrange [lsort -integer -index 1 $rows] 2 end-2]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc anchor_column {flops centre rows site_width} {
  set count [llength $flops]
  set row_count [llength $rows]
  set columns [expr {($count + $row_count - 1) / $row_count}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set pitch 0
  foreach flop $flops { set pitch [expr {max($pitch, [[$flop getMaster] getWidth])}] }
  set pitch [expr {2 * $pitch}]
  set index 0
  foreach flop $flops {
    set column [expr {$index / $per_column}]
    set slot [expr {$index % $per_column}]
    lassign [lindex $rows [expr {$slot * $row_count / $per_column}]] row y
    set origin [lindex [$row getOrigin] 0]
    set x [expr {round($centre + ($column - ($columns - 1) / 2.0) * $pitch - [[$flop getMaster] getWidth] / 2)}]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr index
  }
  return $columns
}

set inner_centre [expr {$window_west - $zone_width(inner) / 2}]
set outer_centre [expr {$window_east + $zone_width(outer) / 2}]
set register_pitch [expr {round(40 * $dbu)}]
set groups [list \
  u_window.g_inner* [expr {$inner_centre - $register_pitch}] \
  u_inner_rank.rank* [expr {$inner_centre + $register_pitch}] \
  u_window.g_outer* [expr {$outer_centre - $register_pitch}] \
  u_outer_rank.rank* [expr {$outer_centre + $register_pitch}]]
foreach {pattern centre} $groups {
  set named {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set flops {}
  foreach entry [lsort -dictionary -index 0 $named] { lappend flops [lindex $entry 1] }
  set columns [anchor_column $flops $centre $rows $site_width]
  utl::info FLW 152 [format "anchors %s: %d registers in %d columns at x %.1f um" \
    $pattern [llength $flops] $columns [expr {$centre / double($dbu)}]]
}
foreach unit {window inner outer} {
  utl::info FLW 153 [format "zone %s: %.0f um2 of cells, %.1f um wide" \
    $unit [expr {$unit_area($unit) / $dbu / $dbu}] [expr {$zone_width($unit) / $dbu}]]
}
