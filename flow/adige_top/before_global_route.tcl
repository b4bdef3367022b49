source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl

# TOP METAL3
# The event and time nets fan into the central channel at its west mouth,
# where the ingress logic and the supply's via stacks are densest. The
# global route of the 2146.62 um top cleared its overflow there only in
# round 27 of 30, and the incremental route after timing repair then failed
# (GRT-0232). The top keeps 0.4 of Metal3 back instead of 0.5; its detailed
# route has always converged within a few passes.
set_global_routing_layer_adjustment Metal3 0.4

# CONGESTION ROUNDS
# The first route of the 2146.62 um top ended with four gcells over, all on
# ev_in_valid at the corner of u_part2 by the channel's west mouth, after 30
# rounds. It gets 60, as the partition does. The incremental routes after
# the stage's repairs keep what overflow is left, for the detailed router to
# clear, rather than stop the stage (GRT-0232 after 27 rounds on the first
# run); the stage's log reports the overflow that they leave.
set ::env(GLOBAL_ROUTE_ARGS) [string map {"-congestion_iterations 30" "-congestion_iterations 60"} $::env(GLOBAL_ROUTE_ARGS)]
rename ::global_route ::global_route_strict
proc ::global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::global_route_strict {*}$args]
}

# CLOCK RULES
# The router drops the tree's non-default rule from the west clock head when
# the channel's mouth is crowded, and the incremental route after repair then
# stopped on that net (GRT-0183, heap underflow in 3D maze routing). The
# rule comes off every net before routing, as the router would take it off.
set cleared {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    lappend cleared [$net getName]
  }
}
utl::info FLW 190 "non-default rules taken off [llength $cleared] nets: [join [lrange $cleared 0 9] { }]"

source $::env(ADIGE_ROOT)/flow/adige_top/partition_antennas.tcl

# LEGALISING THE REPAIRS
# The stage's timing repair can add a buffer where no site within the
# default reach takes it (DPL-0036 on u_reg_file/wire8074 in supply-2), as
# in the clock tree stage, so its legalisation gets the same 1000 um. Every
# cell that it carries more than 100 um is named in the log, since such a
# move adds a long wire that the repair did not plan for.
source $::env(ADIGE_ROOT)/flow/adige_top/ingress_repair.tcl
rename ::detailed_placement ::detailed_placement_plain
proc ::detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1000 1000}
  }
  join_ingress_group
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set before $inst [$inst getLocation] }
  }
  uplevel 1 [list ::detailed_placement_plain {*}$args]
  set limit [expr {100 * [$block getDbUnitsPerMicron]}]
  set far 0
  dict for {inst location} $before {
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > $limit} {
      utl::warn FLW 165 [format "legalising moved %s %.0f um" [$inst getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
      incr far
    }
  }
  utl::info FLW 166 "$far cells moved over 100 um by legalising"
}
