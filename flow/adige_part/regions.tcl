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
# The walk stops at registers, clock gates, ports and macros, so clock and
# repair buffers, which do not exist yet, join no unit.
proc unit_of {name} {
  foreach {pattern unit} {u_window.g_inner* ranking u_window.g_outer* ranking
                          u_inner_rank.rank* ranking u_outer_rank.rank* ranking} {
    if {[string match $pattern $name]} { return $unit }
  }
  return ""
}

set front {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} continue
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  set ::unit_of_cell($inst) $unit
  lappend front $inst
}

while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    set unit $::unit_of_cell($inst)
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set master [$cell getMaster]
        if {[$master getType] ne "CORE" || [$master isSequential] || [info exists ::unit_of_cell($cell)]} continue
        set ::unit_of_cell($cell) $unit
        lappend next $cell
      }
    }
  }
  set front $next
}

# REGIONS
# The window and both rank matrices share one region, centred on the banks'
# data pins so that no bank's data crosses the whole strip. The region takes
# the unit's share of the movable cell area as its share of the strip width,
# so both sides keep the same fill. Global placement fails on a region filled
# above its target density (GPL-0305). The region is released again after
# global placement (after_global_place.tcl), so legalisation and repair move
# freely.
set unit_area 0
set members {}
foreach {inst unit} [array get ::unit_of_cell] {
  set master [$inst getMaster]
  set unit_area [expr {$unit_area + [$master getWidth] * double([$master getHeight])}]
  lappend members $inst
}
set movable_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed]} continue
  set movable_area [expr {$movable_area + [$master getWidth] * double([$master getHeight])}]
}
set half_width [expr {round([$core dx] * $unit_area / $movable_area / 2)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set left [expr {max([$core xMin], ($dout_centre - $half_width) / $site_width * $site_width)}]
set right [expr {min([$core xMax], ($dout_centre + $half_width) / $site_width * $site_width)}]

set region [odb::dbRegion_create $block ranking]
odb::dbBox_create $region $left $strip_ly $right $strip_uy
set group [odb::dbGroup_create $region ranking]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 152 [format "region ranking: %d cells, %.0f um2, x %.1f to %.1f um" \
  [llength $members] [expr {$unit_area / $dbu / $dbu}] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
