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
# slow corner (late) and the fast corner (early).
proc group_offset {group} {
  estimate_parasitics -placement
  set side [lindex [split $group _] 0]
  set slow [expr {[centre [dict get [top_arrivals max] $group]] - [side_target $side max *adige_part_slow.lib]}]
  set fast [expr {[centre [dict get [top_arrivals min] $group]] - [side_target $side min *adige_part_fast.lib]}]
  utl::info FLW 195 [format "clk %s: top flops %+.3f ns slow and %+.3f ns fast from the partitions' flops" $group $slow $fast]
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
estimate_parasitics -placement
report_clock_spread

source $::env(ADIGE_ROOT)/flow/common/after_cts.tcl
report_clock_spread
