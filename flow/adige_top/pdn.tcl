# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps stay at 4 um, under the 5 um of TM2.bR, so they need no
# extra spacing. They are the block's supply pins, for the chip's grid to land
# on over their whole length. Five taps per rail on the die edge dropped 14.6%
# in BIST, since the current then crosses the die on 4 um straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 pins join the TopMetal2 straps through vias only.
define_pdn_grid -name partition -macro -cells adige_part -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SEGMENT MACROS
define_pdn_grid -name segment -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid segment -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid segment -layers {Metal4 Metal5}
add_pdn_connect -grid segment -layers {Metal5 TopMetal1}
