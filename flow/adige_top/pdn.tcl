# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SIZES
# TopMetal2 wider than 5 um keeps 5 um to every neighbour (TM2.bR).
set strap_width 22.0
set strap_pitch 75.6
set bus_width 40.0
set tap_width 30.0
set wide_spacing 5.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {[$core dy] / double($dbu)}]

# CORE GRID
# Buses and straps follow the core's height. Two buses run along each edge,
# the outer one of the rail with three taps there (VDD north, VSS south).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

set bus_pitch [expr {$bus_width + $wide_spacing}]
foreach {net offset} [list VSS 0.0 VDD $bus_pitch \
                           VSS [expr {$core_height - 2 * $bus_width - $wide_spacing}] \
                           VDD [expr {$core_height - $bus_width}]] {
  add_pdn_stripe -grid core -layer TopMetal2 -nets $net -width $bus_width -offset $offset \
    -pitch $core_height -number_of_straps 1
}

set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set first_strap [expr {2 * $bus_pitch}]
set strap_span [expr {$core_height - 2 * $first_strap - $strap_width}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $first_strap -number_of_straps [expr {int(($strap_span - $strap_pitch / 2) / $strap_pitch) + 1}] \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 pins join the TopMetal2 straps and buses through vias only.
define_pdn_grid -name partition -macro -cells adige_part -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SEGMENT MACROS
define_pdn_grid -name segment -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid segment -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid segment -layers {Metal4 Metal5}
add_pdn_connect -grid segment -layers {Metal5 TopMetal1}
