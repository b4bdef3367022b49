source $::env(ADIGE_ROOT)/flow/adige_top/clock_spread.tcl

# A cell after the driver's output, beside it.
proc insert_stage {driver master name} {
  set block [ord::get_db_block]
  set output [$driver findITerm X]
  set load_net [$output getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  [$stage findITerm A] connect $net
  [$stage findITerm X] connect $load_net
  $stage setLocation {*}[$driver getLocation]
  $stage setPlacementStatus PLACED
  return $stage
}

proc remove_stage {stage} {
  set input_net [[$stage findITerm A] getNet]
  set load_net [[$stage findITerm X] getNet]
  set driver [$input_net getFirstOutput]
  odb::dbInst_destroy $stage
  $driver disconnect
  $driver connect $load_net
  odb::dbNet_destroy $input_net
}

# Centre of the two partitions' flop arrivals on one side.
proc side_target {side min_max pattern} {
  set ranges [partition_ranges $min_max [view_latency $pattern]]
  set names [expr {$side eq "west" ? {u_part0 u_part2} : {u_part1 u_part3}}]
  set target 0.0
  foreach name $names {
    lassign [dict get $ranges $name] low high
    set target [expr {$target + ($low + $high) / 4.0}]
  }
  return $target
}

proc centre {arrivals} {
  set arrivals [lsort -real $arrivals]
  return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

# Flop centre of a group less its side's partition centre, the mean of the
# slow corner (late) and the fast corner (early). A channel group is judged
# at the slow corner alone: its runs of long wires spread further between
# the corners than the trees, and the mean left top-10's channel flops
# 0.11 to 0.13 ns late at the slow corner after the tree and 0.12 ns later
# than every other flop once routed, which set the skew over the hierarchy
# (0.810 ns against 0.8).
proc group_offset {group} {
  estimate_parasitics -placement
  set side [lindex [split $group _] 0]
  set slow [expr {[centre [dict get [top_arrivals max] $group]] - [side_target $side max *adige_part_slow.lib]}]
  set fast [expr {[centre [dict get [top_arrivals min] $group]] - [side_target $side min *adige_part_fast.lib]}]
  utl::info FLW 195 [format "clk %s: top flops %+.3f ns slow and %+.3f ns fast from the partitions' flops" $group $slow $fast]
  if {[string match *_channel $group]} { return $slow }
  return [expr {($slow + $fast) / 2.0}]
}

# BALANCING
# The centre of each group's top flop arrivals is brought to the centre of
# its side's partition flops. The top's cells speed up more from the slow to
# the fast corner than the partitions' views, so the two corners are weighed
# equally and each is left about half of the difference. A group that is late
# delays both partitions of its side with trunk buffers before their pins.
# An early group gets buffers after its head, about 0.13 ns a stage. A
# delay cell gives 0.67 ns and once overshot by 0.9 ns. The last stage takes
# whichever cell of CLOCK_DELAY_CELLS lands closest, or is dropped.
set_propagated_clock [all_clocks]
set tolerance 0.05
set block [ord::get_db_block]
set groups [dict keys [dict remove [top_arrivals max] ""]]
set stages 0
foreach side {west east} {
  set partitions [expr {$side eq "west" ? {u_part0 u_part2} : {u_part1 u_part3}}]
  for {set stage 0} {$stage < $::env(CLOCK_DELAY_LIMIT)} {incr stage} {
    set latest -1e9
    foreach group [lsearch -all -inline $groups ${side}*] {
      set latest [expr {max($latest, [group_offset $group])}]
    }
    if {$latest < $tolerance} break
    foreach name $partitions {
      set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
      insert_stage [$driver getInst] $::env(CLOCK_TRUNK_BUFFER) clk_delay_${name}_$stage
    }
    incr stages 2
  }
}
foreach group $groups {
  set offset [group_offset $group]
  for {set stage 0} {$stage < $::env(CLOCK_DELAY_LIMIT) && $offset < -$tolerance} {incr stage} {
    set cell [insert_stage [$block findInst clk_head_${group}_buf] [lindex $::env(CLOCK_DELAY_CELLS) 0] clk_delay_${group}_$stage]
    set trial [group_offset $group]
    if {$trial < -$tolerance} {
      set offset $trial
      incr stages
      continue
    }
    set best ""
    set best_offset $offset
    foreach master $::env(CLOCK_DELAY_CELLS) {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set trial [group_offset $group]
      if {abs($trial) < abs($best_offset)} {
        set best $master
        set best_offset $trial
      }
    }
    if {$best eq ""} {
      remove_stage $cell
    } else {
      $cell swapMaster [[ord::get_db] findMaster $best]
      incr stages
    }
    break
  }
}
utl::info FLW 196 "$stages delay stages balance the top against the partition views"

# CLOCK FANOUT
source $::env(ADIGE_ROOT)/flow/adige_top/clock_fanout.tcl
split_clock_fanout 8

# REGISTER CLOCK
# In shift and capture the tester drives clk and reg_clk in phase, and the
# two are timed as one family (plan, clocks and modes): the register port's
# handshake then has a hold check from reg_clk to clk and back. reg_clk's
# tree is short, so trunk buffers before its root bring the centre of its
# flops' arrivals to the centre of the top's clk flops, with the slow corner
# (late) and the fast corner (early) weighed equally. The same buffer as the
# trunk's tracks the trunk over the corners. Hold repair then sees the
# handshake in the flow's mode.
proc flop_centre {clock min_max} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin $min_max]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [centre $arrivals]
}

proc reg_clk_offset {} {
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  set slow [expr {[flop_centre reg_clk max] - [flop_centre clk max]}]
  set fast [expr {[flop_centre reg_clk min] - [flop_centre clk min]}]
  utl::info FLW 198 [format "reg_clk flops %+.3f ns slow and %+.3f ns fast from the top's clk flops" $slow $fast]
  return [expr {($slow + $fast) / 2.0}]
}

# A trunk buffer between the port and every load of its net.
proc insert_root_stage {port master name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set location ""
  foreach iterm [$port_net getITerms] {
    if {$location eq ""} { set location [[$iterm getInst] getLocation] }
    $iterm disconnect
    $iterm connect $net
  }
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buf]
  [$stage findITerm A] connect $port_net
  [$stage findITerm X] connect $net
  $stage setLocation {*}$location
  $stage setPlacementStatus PLACED
  return $stage
}

# The chain nearest the port goes first.
proc remove_root_stage {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set stage [$iterm getInst]
    if {![string match reg_clk_trunk_*_buf [$stage getName]]} continue
    set net [[$stage findITerm X] getNet]
    odb::dbInst_destroy $stage
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $port_net
    }
    odb::dbNet_destroy $net
    return
  }
  utl::error FLW 200 "no reg_clk trunk buffer on $port to remove"
}

# The stage count is found by secant steps: the delay of a stage grows with
# the chain's slew, so one stage's delay overshoots when extrapolated.
set offset [reg_clk_offset]
set stages 0
set step 0.05
for {set round 0} {$round < 10} {incr round} {
  set target [expr {max(0, min($::env(REG_CLK_TRUNK_LIMIT), $stages + int(round(-$offset / $step))))}]
  if {$target == $stages} break
  set from $stages
  set was $offset
  while {$stages < $target} {
    insert_root_stage reg_clk $::env(CLOCK_TRUNK_BUFFER) reg_clk_trunk_${round}_$stages
    incr stages
  }
  while {$stages > $target} {
    remove_root_stage reg_clk
    incr stages -1
  }
  set offset [reg_clk_offset]
  set measured [expr {($offset - $was) / double($stages - $from)}]
  if {$measured > 0.01} { set step $measured }
}
utl::info FLW 199 [format "%d trunk buffers ahead of the reg_clk tree, %+.3f ns left" $stages $offset]
estimate_parasitics -placement
report_clock_spread

source $::env(ADIGE_ROOT)/flow/common/after_cts.tcl
report_clock_spread
