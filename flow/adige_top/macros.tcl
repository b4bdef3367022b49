set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# PARTITIONS
# A 2 x 2 array. Partitions 0 and 2 face the west strip with their ports,
# 1 and 3 are mirrored to face the east strip.
set width 0
set height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adige_part"} {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  }
}
set west_x [expr {$core_lx + $::env(WEST_STRIP)}]
set east_x [expr {$west_x + $width + $::env(CHANNEL_X)}]
set lower_y $::env(EDGE_MARGIN)
set upper_y [expr {$lower_y + $height + $::env(CHANNEL_Y)}]
set places [dict create \
  u_part0 [list $west_x $upper_y R0] \
  u_part1 [list $east_x $upper_y MY] \
  u_part2 [list $west_x $lower_y MX] \
  u_part3 [list $east_x $lower_y R180]]
dict for {name place} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 161 "partition $name not found" }
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SEGMENT MACROS
# Against the north and south edges of the east strip, pins facing its
# logic, so that nothing north or south of them has to cross their
# Metal1 to Metal4 obstructions. They keep to the east side of the strip,
# and the west side stays open for the register port and the test pins.
set margin $::env(SEGMENT_MARGIN)
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set strip_ux [expr {[$core xMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] eq "adige_part"} continue
  set macro_width [expr {[$master getWidth] / double($dbu)}]
  set macro_height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$strip_ux - $margin - $macro_width}]
  set x [expr {$core_lx + floor(($x - $core_lx) * $dbu / $site) * $site / double($dbu)}]
  if {[string match *u_seg_hi* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $margin - $macro_height}]] -orientation R0 -exact
  } elseif {[string match *u_seg_lo* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ly + $margin}]] -orientation MX -exact
  } else {
    utl::error FLW 162 "macro [$inst getName] has no place in the floorplan"
  }
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# INGRESS
# The input register decodes the owner in the cycle after the pins, so the
# ingress is kept in a band of the west strip on the line of the central
# channel, beside the event pins. The band is sized for 40% density and
# leaves the rest of the strip to port buffers and the near pair's wiring.
# The legaliser keeps every other cell out of the band, so a column of
# INGRESS_COLUMN um stays free on each side of it: by the pins for the
# ports' input, hold and antenna cells, and by the partitions for the
# repair buffers of the nets that leave the band. Without them such cells
# were carried up to a millimetre away (top eco2 of 5c21824).
set column [expr {round($::env(INGRESS_COLUMN) * $dbu / $site) * $site}]
set west_ux [expr {round(($west_x - $::env(MACRO_HALO)) * $dbu)}]
set west_ux [expr {[$core xMin] + ($west_ux - [$core xMin]) / $site * $site - $column}]
set west_lx [expr {[$core xMin] + $column}]
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress[./]} [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}
set band [expr {round($area / 0.40 / ($west_ux - $west_lx))}]
set centre [expr {$lower_y + $height + $::env(CHANNEL_Y) / 2.0}]
set middle [expr {round($centre * $dbu)}]
set region [odb::dbRegion_create $block ingress]
odb::dbBox_create $region $west_lx [expr {max([$core yMin], $middle - $band / 2)}] \
  $west_ux [expr {min([$core yMax], $middle + $band / 2)}]
set group [odb::dbGroup_create $region ingress]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 163 [format "%d ingress cells kept in %.0f x %.0f um of the west strip" [llength $members] \
  [expr {($west_ux - $west_lx) / double($dbu)}] [expr {$band / double($dbu)}]]
