source $::env(ADIGE_ROOT)/flow/common/clock_port.tcl
set block [ord::get_db_block]
set chains 16

# TOP FLOPS
# Chain k leaves partition k div 4 through the lockup latch of its segment
# k mod 4, takes a sixteenth of the top's scan flops and ends on a top flop
# next to scan_out[k]. The chains of the near pair (partitions 0 and 2) first
# take an equal share of the flops outside the east strip. The east strip's
# flops are cut by x into sixteen columns, one per chain in the order of the
# scan_out pins, and each column runs from north to south towards its pin.
set east_edge [[[$block findInst u_part1] getBBox] xMax]
set west {}
set east {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_port $inst]
  if {$clock ni {clk reg_clk}} {
    utl::error FLW 151 "scan flop [$inst getName] is clocked from '$clock'"
  }
  lassign [$inst getLocation] x y
  if {$x < $east_edge} {
    lappend west [list $inst $x $y $clock]
  } else {
    lappend east [list $inst $x $y $clock]
  }
}
set total [expr {[llength $west] + [llength $east]}]
set near {0 1 2 3 8 9 10 11}

proc share {count parts part} {
  return [expr {($part + 1) * $count / $parts - $part * $count / $parts}]
}

# West shares go to the near chains in the order of their partition pins,
# from north to south. Each share takes its clk flops first and its reg_clk
# flops last, next to the reg_clk flops that open its column.
set west [lsort -integer -decreasing -index 2 $west]
set west_share [dict create]
set start 0
set pins {}
foreach chain $near {
  set pin [[$block findInst u_part[expr {$chain / 4}]] findITerm "scan_out\[[expr {$chain % 4}]\]"]
  lappend pins [list $chain [lindex [$pin getAvgXY] 2]]
}
set part 0
foreach entry [lsort -integer -decreasing -index 1 $pins] {
  set count [share [llength $west] [llength $near] $part]
  set head [lrange $west $start [expr {$start + $count - 1}]]
  set head [concat [lsearch -all -inline -index 3 $head clk] [lsearch -all -inline -index 3 $head reg_clk]]
  dict set west_share [lindex $entry 0] $head
  incr start $count
  incr part
}

# A synchroniser's first stage may feed its second stage and the next scan
# flop's scan input, and nothing else: none may end a chain or a clock's run,
# where a lockup latch or the scan_out pin would follow. Such a stage changes
# places with the nearest flop before it in its run that is not one.
proc meta_inside {order} {
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    set entry [lindex $order $index]
    if {![string match *meta* [[lindex $entry 0] getName]]} continue
    set clock [lindex $entry 3]
    if {$index < [llength $order] - 1 && [lindex $order $index+1 3] eq $clock} continue
    set other $index
    while {$other > 0 && [lindex $order $other-1 3] eq $clock} {
      incr other -1
      if {![string match *meta* [[lindex $order $other 0] getName]]} break
    }
    if {$other == $index || [string match *meta* [[lindex $order $other 0] getName]]} {
      utl::error FLW 154 "[[lindex $entry 0] getName] ends a run of its clock with no other flop to change places with"
    }
    set order [lreplace [lreplace $order $index $index [lindex $order $other]] $other $other $entry]
  }
  return $order
}

# Each chain's column is sized so that every chain holds the same number of
# top flops, within one.
set east [lsort -integer -index 1 $east]
set ordered [dict create]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [share $total $chains $chain]
  set head [expr {[dict exists $west_share $chain] ? [dict get $west_share $chain] : {}}]
  set count [expr {$length - [llength $head]}]
  set column [lrange $east $start [expr {$start + $count - 1}]]
  incr start $count

  # reg_clk flops first (they sit by the north edge), then clk flops north
  # to south, so that each domain is one run.
  set column [lsort -integer -decreasing -index 2 $column]
  set column [concat [lsearch -all -inline -index 3 $column reg_clk] [lsearch -all -inline -index 3 $column clk]]
  dict set ordered $chain [meta_inside [concat $head $column]]
}

# SCAN OUTPUTS
# The scan_out pins are packed in chain order on free Metal4 tracks of the
# south edge, west of the south segment macro.
set dbu [$block getDbUnitsPerMicron]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0} { lappend taken [list [$box xMin] [$box xMax]] }
    }
  }
}
proc free_spot {x taken} {
  while {1} {
    set clash 0
    foreach span $taken {
      if {[lindex $span 0] < $x + 2000 && $x - 2000 < [lindex $span 1]} { set clash 1 }
    }
    if {!$clash} { return $x }
    incr x 480
  }
}

set x [expr {$east_edge / 480 * 480 + 2400}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [free_spot $x $taken]
  place_pin -pin_name "scan_out\[$chain\]" -layer Metal4 -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size {0.5 0.5} -force_to_die_boundary
  lappend taken [list [expr {$x - 250}] [expr {$x + 250}]]
}

# STITCHING
# A lockup latch, open while the launching clock is low, sits wherever a
# chain passes between clk and reg_clk flops.
set latches 0

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Global placement is over, so the latch and its tie start where the flop
# before them stands, and the legaliser finds them a site.
proc lockup {block data clock name near} {
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect [$block findNet $clock]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  foreach inst [list $latch $tie] {
    $inst setLocation {*}[$near getLocation]
    $inst setPlacementStatus PLACED
  }
  return [output_net $latch Q]
}

# A buffer for a port that has none. Only the tie cell may drive the
# port's net, and nothing else may load it.
proc port_buffer {block port near chain} {
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 155 "[$port getName]: [$inst getName] is on the port's net, where only a tie cell may be"
    }
    odb::dbInst_destroy $inst
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$chain]
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set part [$block findInst u_part[expr {$chain / 4}]]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set previous [output_net $part "scan_out\[[expr {$chain % 4}]\]"]
  set previous_clock clk
  foreach entry [dict get $ordered $chain] {
    lassign $entry flop x y clock
    if {$clock ne $previous_clock} {
      set previous [lockup $block $previous $previous_clock scan_lockup_${chain}_$latches $flop]
      incr latches
    }
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    set previous_clock $clock
  }

  # The last flop moves down to the south edge, beside its scan_out pin.
  set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $flop setLocation [expr {[$pin_box xMin] - [[$flop getMaster] getWidth] / 2}] [[$block getCoreArea] yMin]

  # scan_out was tied low in the RTL. The chain takes over the input of the
  # port's output buffer, and the tie cell goes. The flow buffers ports before
  # global placement, when scan_out was still a constant, so it has none:
  # the port keeps its net, which a new buffer beside the pin drives in place
  # of the tie cell (sign-off wants a buffer at each port that switches).
  set target ""
  foreach iterm [[$port getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set target [$driver findITerm A]
    }
  }
  if {$target eq ""} {
    set target [port_buffer $block $port $flop $chain]
  }
  set old [$target getNet]
  $target disconnect
  $target connect $previous
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old
  }
  utl::info FLW 152 "chain $chain: [llength [dict get $ordered $chain]] top flops"
}
utl::info FLW 153 "$total top scan flops in $chains chains, $latches lockup latches"
global_connect
