source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
source $::env(ADIGE_ROOT)/flow/adige_top/partition_antennas.tcl
