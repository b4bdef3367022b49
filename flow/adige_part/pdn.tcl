# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps are the partition's supply pins, for the top's TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supplies are upright Metal4 pins (VDD!, VDDARRAY!, VSS!), so
# Metal5 straps run across them and up to TopMetal1.
define_pdn_grid -name bank -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
