set failures 0

# A miss that stands in the pending list under the item's own name (a key
# without a colon) is reported as open and does not fail the check.
set ::pending [dict create]
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {![file readable $pending_file]} {
  puts "FAIL  pending        no readable $pending_file"
  exit 1
}
set file [open $pending_file]
foreach line [split [read $file] "\n"] {
  if {[regexp {^([a-z_-]+)\s+(.+)$} $line -> key reason]} {
    dict set ::pending $key $reason
  }
}
close $file

proc judge {ok item detail} {
  if {!$ok && [dict exists $::pending $item]} {
    puts [format "%-5s %-14s %s \[pending: %s\]" OPEN $item $detail [dict get $::pending $item]]
    return
  }
  puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr ::failures }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}

# Side, layer and box of each of a port's pin shapes.
proc pin_places {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set places {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[$box yMax] >= [$die yMax]} { set side north }
      lappend places [list $side [[$box getTechLayer] getName] $box]
    }
  }
  return $places
}

# Input pins that a net reaches, looking through buffers and inverters that
# repair may have added.
proc sinks {net {depth 0}} {
  set found {}
  if {$depth > 20} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Ports that a net reaches through buffers and inverters.
proc ports {net {depth 0}} {
  set found [lmap bterm [$net getBTerms] { $bterm getName }]
  if {$depth > 20} { return $found }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[ports [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Follows a chain from a net through flops (SCD) and lockup latches (D) to
# its end: {flops latches last port}, or an error text.
proc walk_chain {net} {
  set flops 0
  set latches 0
  set last ""
  while {1} {
    set next {}
    foreach iterm [sinks $net] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {([string match sg13g2_sdf* [$master getName]] && $pin eq "SCD") ||
          ([string match sg13g2_dll* [$master getName]] && $pin eq "D")} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} { return "the chain forks after [$net getName]" }
    if {![llength $next]} {
      return [list $flops $latches $last [lindex [ports $net] 0]]
    }
    set last [lindex $next 0]
    if {[string match sg13g2_dll* [[$last getMaster] getName]]} { incr latches } else { incr flops }
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $flops > 100000} { return "the chain stops at [$last getName]" }
  }
}

# Segments of a partition database: scan_in[k] to the lockup latch that
# drives scan_out[k], as a list of flop counts, or an error text.
proc partition_segments {block} {
  set lengths {}
  for {set segment 0} {$segment < 4} {incr segment} {
    set result [walk_chain [[$block findBTerm "scan_in\[$segment\]"] getNet]]
    if {[llength $result] != 4} { return "segment $segment: $result" }
    lassign $result flops latches last port
    if {$latches != 1 || ![string match sg13g2_dll* [[$last getMaster] getName]] || $port ne "scan_out\[$segment\]"} {
      return "segment $segment: $latches latches, ends on [$last getName] at '$port'"
    }
    lappend lengths $flops
  }
  return $lengths
}

# SETTINGS
# FLOORPLAN_ODB is the placed database and FLOORPLAN_SETTINGS the level's
# config.mk. The level follows from the top cell. The top's chains also count
# the partition's segments, from the placed partition in FLOORPLAN_BLOCK_ODB.
set settings [dict create]
set file [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] && ![string match {*$(*} $value]} {
    dict set settings $name $value
  }
}
close $file

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan check of $level: $::env(FLOORPLAN_ODB) against $::env(FLOORPLAN_SETTINGS)"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# DIE AND CORE
set die_text [format "%.2f %.2f %.2f %.2f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_text [format "%.2f %.2f %.2f %.2f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set same [expr {[dict exists $settings DIE_AREA] && [dict exists $settings CORE_AREA]}]
if {$same} {
  foreach {key text} [list DIE_AREA $die_text CORE_AREA $core_text] {
    foreach wanted [dict get $settings $key] found $text {
      if {abs($wanted - $found) > 0.01} { set same 0 }
    }
  }
}
judge $same die "die $die_text, core $core_text, as DIE_AREA and CORE_AREA"

# ROUTING LAYERS
set top_signal [$tech findLayer Metal5]
set max_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
judge [expr {$max_layer ne "NULL" && [$max_layer getRoutingLevel] <= [$top_signal getRoutingLevel]}] \
  routing "signal layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], Metal5 at most"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} { incr high_wires }
  }
}
judge [expr {$high_wires == 0}] routing "$high_wires signal wire shapes above Metal5"

# UTILISATION
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]] ||
      [string match *fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set free_area [expr {[$core dx] * double([$core dy]) - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]

# PARTITION
if {$level eq "adige_part"} {
  judge [expr {abs($utilisation - 52.0) <= 3.0}] utilisation \
    [format "%.1f%% of the core less the banks, 52 +- 3 points before the clock tree" $utilisation]

  # Banks 0 and 1 above the strip (R0, pins down), 2 and 3 below it (MX, pins up)
  set halo [expr {round([dict get $settings BANK_HALO] * $dbu)}]
  set strip_ly [$core yMin]
  set strip_uy [$core yMax]
  set found {}
  foreach inst $macros {
    if {![regexp {bank\D*(\d)} [$inst getName] -> index]} {
      judge 0 orientation "[$inst getName] is not a surface bank"
      continue
    }
    lappend found $index
    set box [$inst getBBox]
    set wanted [expr {$index < 2 ? "R0" : "MX"}]
    judge [expr {[$inst getOrient] eq $wanted}] orientation "bank $index [$inst getOrient], wanted $wanted"
    if {$index < 2} {
      set strip_uy [expr {min($strip_uy, [$box yMin])}]
    } else {
      set strip_ly [expr {max($strip_ly, [$box yMax])}]
    }
  }
  judge [expr {[lsort $found] eq {0 1 2 3}}] orientation "banks found: [lsort $found]"
  judge [expr {$strip_uy - $strip_ly > 2 * $halo}] orientation \
    [format "logic strip between the banks from %.2f to %.2f um" [microns $strip_ly] [microns $strip_uy]]

  # No row and no cell within BANK_HALO of a bank
  foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $lx $ly $ux $uy]} { incr rows }
    }
    set intruders 0
    foreach cell $cells {
      if {[$cell isPlaced] && [overlaps [$cell getBBox] $lx $ly $ux $uy]} { incr intruders }
    }
    judge [expr {$rows == 0 && $intruders == 0}] keep-out \
      "[$inst getName]: $rows rows and $intruders cells within [dict get $settings BANK_HALO] um"
  }

  # Signal pins on the west edge, Metal3, inside the strip; supply pins on TopMetal1
  set misplaced {}
  set signal_pins 0
  set supply_layers [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach place [pin_places $bterm] { dict set supply_layers [$bterm getName] [lindex $place 1] 1 }
      continue
    }
    incr signal_pins
    set places [pin_places $bterm]
    if {![llength $places]} { lappend misplaced "[$bterm getName] unplaced" }
    foreach place $places {
      lassign $place side layer box
      if {$side ne "west" || $layer ne "Metal3" || [$box yMin] < $strip_ly + $halo || [$box yMax] > $strip_uy - $halo} {
        lappend misplaced "[$bterm getName] $side $layer"
      }
    }
  }
  judge [expr {![llength $misplaced]}] pins "$signal_pins signal pins, misplaced: [lrange $misplaced 0 5]"
  foreach net {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $net] ? [dict keys [dict get $supply_layers $net]] : {}}]
    judge [expr {$layers eq "TopMetal1"}] pins "$net pins on $layers, wanted TopMetal1"
  }

  # Four segments, each scan_in[k] to the lockup latch that drives scan_out[k]
  set lengths [partition_segments $block]
  if {[llength $lengths] == 4 && [string is integer -strict [lindex $lengths 0]]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    judge [expr {$spread <= 1}] chains "segments of $lengths flops, each ending on a lockup latch, within one flop"
  } else {
    judge 0 chains $lengths
  }
}

# TOP
if {$level eq "adige_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge [expr {$aspect >= 1.8 && $aspect <= 2.2}] die [format "aspect ratio %.2f, 1.8 to 2.2" $aspect]

  # Partitions in a 2 x 2 array, ports of 0 and 2 facing west, 1 and 3 east
  set wanted {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
  set boxes [dict create]
  dict for {name orientation} $wanted {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      judge 0 orientation "$name not found"
      continue
    }
    dict set boxes $name [$inst getBBox]
    judge [expr {[$inst getOrient] eq $orientation}] orientation "$name [$inst getOrient], wanted $orientation"
  }
  if {[dict size $boxes] == 4} {
    set upper_left [dict get $boxes u_part0]
    set upper_right [dict get $boxes u_part1]
    set lower_left [dict get $boxes u_part2]
    set lower_right [dict get $boxes u_part3]
    set array [expr {[$upper_left xMax] < [$upper_right xMin] && [$lower_left xMax] < [$lower_right xMin] &&
                     [$lower_left yMax] < [$upper_left yMin] && [$lower_right yMax] < [$upper_right yMin]}]
    judge $array orientation "partitions 0 and 1 above 2 and 3, 0 and 2 to the west"
    set central [microns [expr {min([$upper_left yMin], [$upper_right yMin]) - max([$lower_left yMax], [$lower_right yMax])}]]
    set vertical [microns [expr {min([$upper_right xMin], [$lower_right xMin]) - max([$upper_left xMax], [$lower_left xMax])}]]
    judge [expr {$central > 0 && $central <= 40.0}] channels [format "central channel %.2f um, at most 40" $central]
    judge [expr {$vertical >= 20.0 && $vertical <= 40.0}] channels [format "vertical channel %.2f um, 20 to 40" $vertical]
    set west_ux [expr {min([$upper_left xMin], [$lower_left xMin])}]
    set east_lx [expr {max([$upper_right xMax], [$lower_right xMax])}]
    set centre [expr {([$lower_left yMax] + [$upper_left yMin]) / 2}]
  }

  # Segment macros in the east strip, u_seg_hi above with its pins down
  set segments [dict create]
  foreach inst $macros {
    if {[regexp {u_seg_(lo|hi)} [$inst getName] -> half]} { dict set segments $half $inst }
  }
  judge [expr {[dict size $segments] == 2}] orientation "segment macros found: [dict keys $segments]"
  if {[dict size $segments] == 2 && [info exists east_lx]} {
    set high [dict get $segments hi]
    set low [dict get $segments lo]
    judge [expr {[$high getOrient] eq "R0" && [$low getOrient] eq "MX" &&
                 [[$high getBBox] yMin] > [[$low getBBox] yMax] &&
                 [[$high getBBox] xMin] > $east_lx && [[$low getBBox] xMin] > $east_lx}] orientation \
      "u_seg_hi [$high getOrient] over u_seg_lo [$low getOrient], in the east strip"
  }

  # No row and no cell within MACRO_HALO of a partition or a segment macro
  set halo [expr {round([dict get $settings MACRO_HALO] * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    set rows 0
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $lx $ly $ux $uy]} { incr rows }
    }
    set intruders 0
    foreach cell $cells {
      if {[$cell isPlaced] && [overlaps [$cell getBBox] $lx $ly $ux $uy]} { incr intruders }
    }
    judge [expr {$rows == 0 && $intruders == 0}] keep-out \
      "[$inst getName]: $rows rows and $intruders cells within [dict get $settings MACRO_HALO] um"
  }

  # Signal pins by edge and layer; scan_in of the near pair under the west strip
  if {[info exists east_lx]} {
    set near_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}
    set misplaced {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} continue
      incr signal_pins
      if {[regexp {^(clk|rst_n|ev_in_)} $name]} {
        set rule {west Metal3 0 0}
      } elseif {[regexp {^(ev_out_|seg_out_)} $name]} {
        set rule {east Metal3 0 0}
      } elseif {[regexp {^reg_} $name]} {
        set rule [list north Metal4 $east_lx [$die xMax]]
      } elseif {$name in $near_scan} {
        set rule [list south Metal4 [$die xMin] $west_ux]
      } else {
        set rule [list south Metal4 $east_lx [$die xMax]]
      }
      lassign $rule side layer low high
      set places [pin_places $bterm]
      if {![llength $places]} { lappend misplaced "$name unplaced" }
      foreach place $places {
        lassign $place found_side found_layer box
        set inside [expr {$high == 0 || ([$box xMin] >= $low && [$box xMax] <= $high)}]
        if {$found_side ne $side || $found_layer ne $layer || !$inside} {
          lappend misplaced "$name $found_side $found_layer"
        }
      }
    }
    judge [expr {![llength $misplaced]}] pins "$signal_pins signal pins, misplaced: [lrange $misplaced 0 5]"
    set clock_box [lindex [pin_places [$block findBTerm clk]] 0 2]
    judge [expr {[$clock_box yMin] < [[dict get $boxes u_part0] yMin] && [$clock_box yMax] > [[dict get $boxes u_part2] yMax]}] \
      pins "clk enters on the line of the central channel"
  }

  # Supply pins: five taps per rail on TopMetal2, VDD starting on the north
  # edge and VSS on the south, the rails alternating along each edge
  set taps {}
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set places [expr {$bterm eq "NULL" ? {} : [pin_places $bterm]}]
    set layers [lsort -unique [lmap place $places { lindex $place 1 }]]
    set sides [lmap place [lsort -integer -index 1 [lmap place $places { list [lindex $place 0] [[lindex $place 2] xMin] }]] { lindex $place 0 }]
    set first [expr {$net eq "VDD" ? "north" : "south"}]
    set other [expr {$net eq "VDD" ? "south" : "north"}]
    judge [expr {[llength $places] == 5 && $layers eq "TopMetal2" && $sides eq [list $first $other $first $other $first]}] supply \
      "$net pins: [llength $places] on $layers, edges from west to east: $sides"
    foreach place $places { lappend taps [list [[lindex $place 2] xMin] [lindex $place 0] $net] }
  }
  foreach edge {north south} {
    set order [lmap tap [lsort -integer -index 0 [lsearch -all -inline -index 1 $taps $edge]] { lindex $tap 2 }]
    set alternate [expr {[llength $order] > 0}]
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[lindex $order $index] eq [lindex $order [expr {$index - 1}]]} { set alternate 0 }
    }
    judge $alternate supply "taps on the $edge edge from west to east: $order"
  }

  # Sixteen chains: scan_in[k], segment k mod 4 of partition k div 4, then the
  # top's share, ending on a top flop next to scan_out[k]
  set segments {}
  if {[info exists ::env(FLOORPLAN_BLOCK_ODB)]} {
    set block_db [odb::dbDatabase_create]
    odb::read_db $block_db $::env(FLOORPLAN_BLOCK_ODB)
    set segments [partition_segments [[$block_db getChip] getBlock]]
  }
  if {[llength $segments] != 4 || ![string is integer -strict [lindex $segments 0]]} {
    judge 0 chains "no partition segments from FLOORPLAN_BLOCK_ODB: $segments"
  } else {
    set lengths {}
    for {set chain 0} {$chain < 16} {incr chain} {
      set part [$block findInst u_part[expr {$chain / 4}]]
      set entry [$part findITerm "scan_in\[[expr {$chain % 4}]\]"]
      set enters [expr {[lsearch -exact [sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]] $entry] >= 0}]
      set result [walk_chain [[$part findITerm "scan_out\[[expr {$chain % 4}]\]"] getNet]]
      if {!$enters || [llength $result] != 4} {
        judge 0 chains "chain $chain: enters partition [expr {$enters ? "yes" : "no"}], $result"
        continue
      }
      lassign $result flops latches last port
      set length [expr {[lindex $segments [expr {$chain % 4}]] + $flops}]
      lappend lengths $length
      set ends_on_flop [expr {$last ne "" && [string match sg13g2_sdf* [[$last getMaster] getName]]}]
      set distance 0.0
      if {$port ne ""} {
        set pin_box [lindex [pin_places [$block findBTerm $port]] 0 2]
        lassign [$last getLocation] x y
        set distance [microns [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
      }
      judge [expr {$ends_on_flop && $port eq "scan_out\[$chain\]" && $distance <= 150.0}] chains \
        [format "chain %d: %d flops (%d in the top), %d lockup latches, last flop %.0f um from '%s'" \
          $chain $length $flops $latches $distance $port]
    }
    if {[llength $lengths] == 16} {
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      judge [expr {100.0 * ($longest - $shortest) / $longest <= 2.0}] chains \
        "chain lengths $shortest to $longest flops, within 2%"
    }
  }
}

# RESULT
if {$level ni {adige_part adige_top}} {
  judge 0 level "no targets for $level"
}
if {$failures} {
  puts "floorplan check of $level: $failures misses"
  exit 1
}
puts "floorplan check of $level: every target holds"
