# LEGALISING THE TREE
# A buf_16 of the trunk or of the register trees is 12 um wide, and the
# vertical channel's rows are only 10.24 um wide between the keep-outs, so
# the nearest site that takes one can be far away. The stage's own
# detailed_placement stopped there once (DPL-0036), so every legalisation in
# this stage is given a reach of 1000 um. The farthest move on floorplan-1
# was 204 um.
source $::env(ADIGE_ROOT)/flow/adige_top/ingress_repair.tcl
rename ::detailed_placement ::detailed_placement_plain
proc ::detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1000 1000}
  }
  join_ingress_group
  uplevel 1 [list ::detailed_placement_plain {*}$args]
}

# CLOCK TRUNK
source $::env(ADIGE_ROOT)/flow/adige_top/clock_trunk.tcl
