source [file join [file dirname [info script]] load_flat.tcl]

set corner $::env(MEASURE_CORNER)
set limit $::env(MEASURE_SKEW_LIMIT)
set clock [sta::find_clock clk]
sta::worst_slack_cmd max

# The edge at which a sequential cell's clock pin acts: rise for the flops,
# fall for the lockup latches, which are open while clk is low.
proc active_edge {pin} {
  set edge ""
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

# Early and late latency of clk at a pin, in ns, for the given transition at
# the pin. Each path's arrival is taken back to its source edge.
proc latency {pin edge} {
  global clock
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ ([v^])\S* (\S+) ([v^]) \(clock prop\)} [$path tag] -> at name source]} continue
      if {$name ne "clk" || $at ne $mark} continue
      set time [expr {1e9 * ([$path arrival] - [$clock time [expr {$source eq "^" ? "rise" : "fall"}]])}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [expr {$side eq "min" ? min($time, [dict get $found $side]) : max($time, [dict get $found $side])}]
      }
    }
    $paths finish
  }
  return $found
}

proc owner {pin} {
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {$first in $::partition_names ? $first : "top"}]
}

# Spread of one side over a set of {pin early late} entries.
proc spread {entries index} {
  set sorted [lsort -real -index $index $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [expr {[lindex $high $index] - [lindex $low $index]}] \
    [lindex $low $index] [lindex $low 0] [lindex $high $index] [lindex $high 0]]
}

# REGISTERS
set registers {}
set unclocked {}
set levels [dict create top {}]
foreach name $partition_names {
  dict set levels $name {}
}
# The target covers flops and latches. all_registers also gives the SRAMs'
# clock pins, which are listed apart below and not judged.
proc is_sram {cell} {
  return [string match RM_IHPSG13_* [get_property $cell ref_name]]
}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[is_sram [get_cells -of_objects $pin]]} continue
  set edge [active_edge $pin]
  set times [expr {$edge eq "" ? {} : [latency $pin $edge]}]
  if {![dict exists $times min] || ![dict exists $times max]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set entry [list [get_full_name $pin] [dict get $times min] [dict get $times max]]
  lappend registers $entry
  dict lappend levels [owner $pin] $entry
}

# NETLIST COUNT
# Every register cell of the flat netlist is on clk except those of the
# register port and the TAP. A cell that no clock reaches, or that two
# clocks reach, leaves the two counts apart.
set all_cells [llength [lsearch -all -inline -not [lmap cell [all_registers -cells] {is_sram $cell}] 1]]
set other_cells [llength [lsearch -all -inline -not [lmap cell [all_registers -cells -clock {reg_clk tck}] {is_sram $cell}] 1]]
set expected [expr {$all_cells - $other_cells}]

# MACROS
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set times [latency $pin rise]
    if {[dict exists $times min] && [dict exists $times max]} {
      lappend macros [list [get_full_name $pin] [dict get $times min] [dict get $times max]]
    }
  }
}

# REPORT
puts "clk register pins at $corner: [llength $registers] (netlist $expected)"
puts [format "  %-8s %6s %15s %15s" level pins "early ns" "late ns"]
dict for {name entries} $levels {
  if {![llength $entries]} {
    puts [format "  %-8s %6d" $name 0]
    continue
  }
  set early [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set late [lsort -real [lmap entry $entries {lindex $entry 2}]]
  puts [format "  %-8s %6d %6.3f - %6.3f %6.3f - %6.3f" $name [llength $entries] \
    [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
}
set verdict PASS
set reasons {}
if {[llength $unclocked]} {
  set verdict FAIL
  lappend reasons "[llength $unclocked] register pins without a clk arrival, first [lindex $unclocked 0]"
}
if {[llength $registers] == 0 || [llength $registers] != $expected} {
  set verdict FAIL
  lappend reasons "[llength $registers] register pins timed against $expected register cells on clk"
}
set figures ""
if {[llength $registers]} {
  foreach {side index} {early 1 late 2} {
    lassign [spread $registers $index] width low low_pin high high_pin
    puts [format "  %-5s %.3f ns, from %.3f (%s) to %.3f (%s)" $side $width $low $low_pin $high $high_pin]
    append figures [format " %s %.3f" $side $width]
    if {$width > $limit} {
      set verdict FAIL
      lappend reasons [format "%s spread %.3f ns over %.3f" $side $width $limit]
    }
  }
}
puts "SRAM clock pins at $corner: [llength $macros], not judged"
foreach entry [lsort -real -index 2 $macros] {
  puts [format "  %-44s early %.3f late %.3f" {*}$entry]
}
set listing [open $::env(MEASURE_SKEW_PINS) w]
puts $listing "# pin early_ns late_ns, clk at $corner"
foreach entry [concat $registers $macros] {
  puts $listing [format "%s %.4f %.4f" {*}$entry]
}
close $listing
foreach reason $reasons {
  puts "  $reason"
}
puts "SKEW $corner $verdict[string trimright $figures] pins [llength $registers] limit $limit"
if {$verdict ne "PASS"} {
  exit 1
}
