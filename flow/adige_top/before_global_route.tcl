source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl

# TOP METAL3
# The event and time nets fan into the central channel at its west mouth,
# where the ingress logic and the supply's via stacks are densest. The
# global route of the 2146.62 um top cleared its overflow there only in
# round 27 of 30, and the incremental route after timing repair then failed
# (GRT-0232). The top keeps 0.4 of Metal3 back instead of 0.5; its detailed
# route has always converged within a few passes.
set_global_routing_layer_adjustment Metal3 0.4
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
