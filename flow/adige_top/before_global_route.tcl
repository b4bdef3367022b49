source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
source $::env(ADIGE_ROOT)/flow/adige_top/partition_antennas.tcl

# LEGALISING THE REPAIRS
# The stage's timing repair can add a buffer where no site within the
# default reach takes it (DPL-0036 on u_reg_file/wire8074 in supply-2), as
# in the clock tree stage, so its legalisation gets the same 1000 um.
rename ::detailed_placement ::detailed_placement_plain
proc ::detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1000 1000}
  }
  uplevel 1 [list ::detailed_placement_plain {*}$args]
}
