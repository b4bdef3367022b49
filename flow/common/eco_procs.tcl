proc eco_report {stage} {
  utl::report "ECO $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# SNAPSHOT
# Each instance's master and place, and each net's pins, before the edits.
proc snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# TOUCHED NETS
# A net is rerouted when one of its pins was added, removed, resized or
# moved since the snapshot. Its old wire is destroyed, so that the router
# takes it afresh. Returns the counts of such cells and nets.
proc destroy_touched_wires {before_insts before_nets} {
  set block [ord::get_db_block]
  lassign [snapshot] after_insts after_nets
  set moved [dict create]
  dict for {name state} $after_insts {
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
      dict set moved $name 1
    }
  }
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $after_nets $name]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return [list [dict size $moved] $touched]
}

# DRIVERS LEFT OVER THEIR LIMITS
# repair_design leaves a few nets over their capacitance or slew limit (a
# flop of the ingress that drives a partition pin 0.6 mm away). The driver of
# each such net takes the next larger drive of its kind, as often as that
# clears it and the kind has one. Round 2 also takes every net within
# ECO_LIMIT_MARGIN (a fraction of the limit) of it: its parasitics are round
# 1's, and the nets that it routes again come out longer or shorter
# (load_slew6904 was 0.29 pF of 0.30 on eco1's extraction and 0.334 on eco2's).
proc violators {margin} {
  sta::redirect_string_begin
  if {$margin > 0} {
    report_check_types -max_capacitance -max_slew -max_count 5000 -digits 4
  } else {
    report_check_types -max_capacitance -max_slew -violators -digits 4
  }
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+([-0-9.e]+) \((VIOLATED|MET)\)} $line -> name limit slack]} continue
    if {$slack >= $margin * $limit} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] $driver
  }
  return $drivers
}

proc larger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL"} { return $candidate }
  }
  return ""
}

# A driver of the largest drive of its kind gets a buffer beside it, which
# takes all its loads and has the larger limits. (Halfway to the loads, the
# buffer of part_y[12] landed inside a partition and was moved 557 um.)
proc buffer_beside {inst driver} {
  set block [ord::get_db_block]
  set x [[$inst getBBox] xMax]
  set y [[$inst getBBox] yMin]
  set name "eco_drive_[[sta::sta_to_db_net [get_nets -of_objects $driver]] getId]"
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(ECO_DRIVE_BUFFER) -net [get_nets -of_objects $driver] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  utl::info FLW 305 "ECO: [$inst getName] ([[$inst getMaster] getName]) has no larger drive; $name beside it takes its loads"
}
