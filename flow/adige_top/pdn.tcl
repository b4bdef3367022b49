# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SIZES
# In um. TopMetal2 wider than 5 um keeps 5 um to every neighbour (TM2.bR).
# Straps of the other rail stop short of a bus by bus_clearance, so that
# TopMetal2 stays under the kit's 70% density beside the bus.
set strap_width 26.0
set bus_width 100.0
set tap_width 400.0
set wide_spacing 5.0
set bus_clearance 80.0
set margin_line 4.5
set via_step 20.0
set rail_width 2.2
set tm1_pitch 37.8
# Buses and taps are drawn as bars (Slt.c.TM2 in supply.tcl). The pin is the
# tap's bar along the die edge, pin_depth deep, which keeps 5 um to the bus.
set bar_width 25.0
set pin_depth 18.0
# The Metal1 via stacks are stack_height tall on TopMetal1. A bridge lies
# over a Metal1 rail and clears the stacks of the rails beside it (3.78 um
# away) by the TopMetal1 spacing of 1.64 um.
set stack_height 1.26
set bridge_width 3.0
set rail_clearance 1.65

# PARTITION PINS
# The TopMetal1 pins of a partition's rail in the top's coordinates.
proc partition_pins {inst net_name} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] lx ly ux uy
        if {$orient in {MY R180}} { lassign [list [expr {$width - $ux}] [expr {$width - $lx}]] lx ux }
        if {$orient in {MX R180}} { lassign [list [expr {$height - $uy}] [expr {$height - $ly}]] ly uy }
        lappend pins [list [expr {[$box xMin] + $lx}] [expr {[$box yMin] + $ly}] \
                           [expr {[$box xMin] + $ux}] [expr {[$box yMin] + $uy}]]
      }
    }
  }
  return $pins
}

# TOPMETAL1 PLACES
# The TopMetal2 straps lie over the partitions' pins, 75.6 um apart on each
# rail, in a pattern of their own in each column of partitions. The top's
# TopMetal1 straps run at half that pitch on each rail, placed so that every
# TopMetal2 strap covers one of its own rail in either pattern. Otherwise
# the rows of the channels and margins reach TopMetal2 only over long
# Metal1 rails.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_pitch [expr {round(37.8 * $dbu)}]
set core_left [[$block getCoreArea] xMin]
set reach [expr {round(($strap_width - $rail_width) / 2 * $dbu)}]
set residues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adige_part"} continue
  foreach net_name {VDD VSS} {
    foreach pin [partition_pins $inst $net_name] {
      lappend residues [expr {(([lindex $pin 0] + [lindex $pin 2]) / 2 - $core_left) % $rail_pitch}]
    }
  }
}
set places {}
for {set place 0} {$place < $rail_pitch} {incr place 10} {
  set inside 1
  foreach residue [lsort -unique $residues] {
    set distance [expr {abs($place - $residue) % $rail_pitch}]
    if {min($distance, $rail_pitch - $distance) > $reach} { set inside 0 }
  }
  if {$inside} { lappend places $place }
}
set rail_gap [expr {round((1.64 + $rail_width) * $dbu)}]
set span [expr {[lindex $places end] - [lindex $places 0]}]
if {[llength $places] < 2 || $span < 2 * $rail_gap || $span != 10 * ([llength $places] - 1)} {
  utl::error FLW 174 "no TopMetal1 places under the TopMetal2 straps of every partition column"
}
# pdngen takes the offset to a stripe's centre line.
set ground_offset [expr {([lindex $places 0] + $span / 4) / double($dbu)}]
set power_offset [expr {([lindex $places end] - $span / 4) / double($dbu)}]

# pdngen trims TopMetal1 that reaches nothing above it, which drops the
# short pieces over the rows between the partitions and the die edge.
# supply.tcl joins them to TopMetal2, so the trim is skipped.
rename ::pdngen ::pdngen_trimmed
proc ::pdngen {args} {
  uplevel 1 [list ::pdngen_trimmed -skip_trim {*}$args]
}

# CORE GRID
# pdngen builds the grid up to TopMetal1. The TopMetal2 straps, buses and
# taps run north to south over the partitions' pins, which pdngen does not
# follow, so supply.tcl draws them after it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $rail_width -pitch 37.8 -offset $ground_offset \
  -spacing [expr {$power_offset - $ground_offset - $rail_width}] -starts_with GROUND
# The rows between the segment macros and the east core edge, and those of
# the vertical channel, are narrower than the pitch, so pairs of their own
# run there. supply.tcl lays a strap of each rail over the channel's pair,
# and the east pair reaches TopMetal2 under the buses.
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
add_pdn_stripe -grid core -layer TopMetal1 -width 1.64 -pitch 37.8 -number_of_straps 2 \
  -offset [expr {$core_width - 0.42 - 3 * 1.64}] -spacing 1.64 -starts_with POWER
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "adige_part"} continue
  dict set columns [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
set column_edges [lsort -integer [dict keys $columns]]
for {set index 1} {$index < [llength $column_edges]} {incr index} {
  set gap_low [dict get $columns [lindex $column_edges [expr {$index - 1}]]]
  set channel_middle [expr {($gap_low + [lindex $column_edges $index]) / 2.0 / $dbu - $core_left / double($dbu)}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $rail_width -pitch 37.8 -number_of_straps 2 \
    -offset [expr {$channel_middle - 4.0}] -spacing [expr {8.0 - $rail_width}] -starts_with GROUND
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SEGMENT MACROS
define_pdn_grid -name segment -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid segment -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid segment -layers {Metal4 Metal5}
add_pdn_connect -grid segment -layers {Metal5 TopMetal1}
