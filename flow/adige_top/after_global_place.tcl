# The top's chains are stitched after global placement, so that each ends on
# a flop next to its scan_out pin.
source $::env(ADIGE_ROOT)/flow/adige_top/scan_chains.tcl
source $::env(ADIGE_ROOT)/flow/common/after_global_place.tcl
