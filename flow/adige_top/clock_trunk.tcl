set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# ORFS sources hooks inside a proc, so what the procs below share is global.
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spacing [expr {round($::env(CLOCK_TRUNK_SPACING) * $dbu)}]

proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}

# A buffer centred on (x, y), on the row that holds y, driving a new net.
# The net takes the name and the buffer the name with _buf, because a
# Verilog netlist may not give an instance and a net the same name.
proc trunk_buffer {name x y input {master ""}} {
  global trunk_master row_height
  if {$master eq ""} { set master $trunk_master }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master ${name}_buf]
  set width [$master getWidth]
  set row_y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation [expr {$x - $width / 2}] $row_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Buffers every CLOCK_TRUNK_SPACING or less on a straight run, the last one
# at the end point.
proc trunk_run {prefix input x0 y0 x1 y1 {stages 0}} {
  global spacing
  if {$stages == 0} {
    set stages [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / double($spacing))))}]
  }
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    set net [trunk_buffer ${prefix}_$stage $x $y $net]
  }
  return $net
}

# GEOMETRY
# The trunk runs in the central channel. It goes east from the clk pin to
# the crossing with the vertical channel and splits there into a west and an
# east leg of equal stages, so that both partition pairs see the same trunk.
set upper_west [box_of u_part0]
set lower_west [box_of u_part2]
set upper_east [box_of u_part1]
set channel_y [expr {([$lower_west yMax] + [$upper_west yMin]) / 2}]
set crossing_x [expr {([$upper_west xMax] + [$upper_east xMin]) / 2}]
set west_x [expr {([$core xMin] + [$upper_west xMin] - $halo) / 2}]
set clearance [expr {$halo + [$::trunk_master getWidth] / 2 + $dbu}]
set east_x [expr {[$upper_east xMax] + $halo + 15 * $dbu}]
set root_x [expr {[$core xMin] + [$::trunk_master getWidth] / 2 + $dbu}]

# SINKS
# The top's clk sinks are split at the crossing into a west and an east
# side. On each side the flops form one group, and the clock gates and the
# segment macros another. The tree builder would take the second kind for
# macros and balance them against the flops by itself, so each group gets a
# head of its own and is balanced after the tree (after_cts.tcl). A gate with
# more than 64 flops needs a third level of tree below it and forms a third
# group. A flop that the placer put in a channel, between the strips, is far
# from both heads, and the tree builder gave it a copy of its head of its
# own, which left it 1.2 ns early and out of the balancing (u_merge's
# near_valid[2] in top eco2). Such flops form a group of their own on each
# side, with a head at the crossing, and are reached by runs of our own
# along the channels (CHANNEL FLOPS below), which the balancing then
# delays like any other group.
set strip_west_ux [expr {[$upper_west xMin] - $halo}]
set strip_east_lx [expr {[$upper_east xMax] + $halo}]
set clock_net [[$block findBTerm clk] getNet]
set groups [dict create]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "adige_part"} {
    lappend partition_pins $iterm
    continue
  }
  lassign [$iterm getAvgXY] -> sink_x
  set side [expr {$sink_x < $crossing_x ? "west" : "east"}]
  set group $side
  set output [[$iterm getInst] findITerm GCLK]
  if {$output eq "NULL" && ![$master isBlock] && $sink_x > $strip_west_ux && $sink_x < $strip_east_lx} {
    set group ${side}_channel
  } elseif {$output ne "NULL" && [llength [[$output getNet] getITerms]] - 1 > 64} {
    set group ${side}_wide
  } elseif {$output ne "NULL" || [$master isBlock]} {
    set group ${side}_gated
  }
  dict lappend groups $group $iterm
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 191 "[llength $partition_pins] partition clock pins on clk, 4 expected"
}
foreach iterm $partition_pins { $iterm disconnect }
dict for {group members} $groups {
  foreach iterm $members { $iterm disconnect }
}

# TRUNK
set net [trunk_buffer clk_trunk_root $root_x $channel_y $clock_net]
set net [trunk_run clk_trunk_out $net $root_x $channel_y $crossing_x $channel_y]
set crossing_net $net
set west_stages [expr {int(ceil(($crossing_x - $west_x) / double($::spacing)))}]
set east_stages [expr {int(ceil(($east_x - $crossing_x) / double($::spacing)))}]
set leg_stages [expr {max($west_stages, $east_stages)}]
set west_y [expr {$channel_y - $::row_height}]
set west_tap [trunk_run clk_trunk_west $net $crossing_x $west_y $west_x $west_y $leg_stages]
set east_tap [trunk_run clk_trunk_east $net $crossing_x $channel_y $east_x $channel_y $leg_stages]

# PARTITION BRANCHES
# Each branch ends on a buffer beside the partition's clock pin. The four
# branches have the same number of stages.
set branch_stages 0
foreach iterm $partition_pins {
  set pin_y [lindex [$iterm getAvgXY] 2]
  set branch_stages [expr {max($branch_stages, int(ceil(abs($pin_y - $channel_y) / double($::spacing))))}]
}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] -> pin_x pin_y
  set name [[$iterm getInst] getName]
  if {$pin_x < $crossing_x} {
    set tap $west_tap
    set x0 $west_x
    set x1 [expr {$pin_x - $clearance}]
  } else {
    set tap $east_tap
    set x0 $east_x
    set x1 [expr {$pin_x + $clearance}]
  }
  set net [trunk_run clk_branch_$name $tap $x0 $channel_y $x1 $pin_y $branch_stages]
  $iterm connect $net
}

# REGISTER TREE HEADS
# Each group starts on a buffer at its side's tap. The tree builder builds
# below the heads, and the heads are then delayed to meet the partitions'
# insertion delay (after_cts.tcl).
set tree_nets {}
set counts {}
dict for {group members} $groups {
  if {[string match *_channel $group]} continue
  if {[string match west* $group]} {
    set head [trunk_buffer clk_head_$group $west_x [expr {$channel_y + $::row_height}] $west_tap]
  } else {
    set head [trunk_buffer clk_head_$group $east_x [expr {$channel_y - $::row_height}] $east_tap]
  }
  foreach iterm $members { $iterm connect $head }
  lappend tree_nets [$head getName]
  lappend counts "[llength $members] $group"
}

# CHANNEL FLOPS
# The flops are gathered into clusters of 150 um. Each cluster gets a run
# from its group's head that goes along the vertical channel to the
# cluster's row and then along that row, so that its buffers stay in the
# channels. Every run of a group has the same number of stages, of a buffer
# narrow enough for the vertical channel's rows.
set ::channel_master [[ord::get_db] findMaster $::env(CLOCK_CHANNEL_BUFFER)]
proc channel_run {prefix input x0 y0 x1 y1 stages} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    set net [trunk_buffer ${prefix}_$stage $x $y $net $::channel_master]
  }
  return $net
}

dict for {group members} $groups {
  if {![string match *_channel $group]} continue
  set offset [expr {[string match west* $group] ? 2 : -2}]
  set head_y [expr {$channel_y + $offset * $::row_height}]
  set head [trunk_buffer clk_head_$group $crossing_x $head_y $crossing_net]
  set reach [expr {150 * $dbu}]
  set clusters {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] -> x y
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y pins
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset clusters $index 2 [concat $pins [list $iterm]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend clusters [list $x $y [list $iterm]] }
  }
  set ends {}
  set stages 1
  foreach cluster $clusters {
    set pins [lindex $cluster 2]
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] -> pin_x pin_y
      set x [expr {$x + $pin_x / [llength $pins]}]
      set y [expr {$y + $pin_y / [llength $pins]}]
    }
    lappend ends [list $x $y $pins]
    set stages [expr {max($stages, int(ceil((abs($y - $head_y) + abs($x - $crossing_x)) / double($::spacing))))}]
  }
  set index 0
  foreach end $ends {
    lassign $end x y pins
    set net [channel_run clk_run_${group}_[incr index] $head $crossing_x $head_y $x $y $stages]
    foreach iterm $pins { $iterm connect $net }
  }
  lappend counts "[llength $members] $group in [llength $ends] runs of $stages"
}
utl::info FLW 192 "clk trunk: sinks [join $counts {, }]; $leg_stages stages a leg, $branch_stages a partition branch"

# TREE BUILDER NETS
# Only the listed nets get a tree, so the gated nets below the heads and the
# other clocks are listed too.
dict for {group members} $groups {
  foreach iterm $members {
    set output [[$iterm getInst] findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend tree_nets [[$output getNet] getName]
    }
  }
}
foreach port {reg_clk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# The tree builder splits the list at spaces and looks the names up as they
# stand in the database, escapes included.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
