source $::env(ADIGE_ROOT)/flow/common/checks.tcl
check_supplies floorplan
