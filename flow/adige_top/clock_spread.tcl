# PARTITION VIEW LATENCY
# The partition's flops are clocked between its clock pin's arrival plus the
# min_clock_tree_path and plus the max_clock_tree_path of its Liberty view,
# rising edge.
proc view_latency {pattern} {
  foreach lib [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] {
    if {![string match $pattern [file tail $lib]]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set latency {}
    foreach kind {min max} {
      set expression [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
      if {![regexp $expression $text -> value]} {
        utl::error FLW 193 "$lib gives no ${kind}_clock_tree_path"
      }
      lappend latency $value
    }
    return $latency
  }
  utl::error FLW 194 "no Liberty view matches $pattern"
}

# Rising edge at the pin. The falling edge, which the partitions' lockup
# latches use, arrives half a period later and would be taken as the worst.
proc clock_arrival {pin min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $min_max]
  if {$path eq "NULL"} { return "" }
  return [expr {[$path arrival] * 1e9}]
}

# TOP FLOPS
# The head (clock_trunk.tcl) above a clock pin, through buffers, delay cells
# and clock gates, or "" for none.
proc clock_head {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[string match clk_head_* [$net getName]]} {
      return [string range [$net getName] 9 end]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Arrivals at the top's clk flops, by head.
proc top_arrivals {min_max} {
  sta::find_timing_cmd 1
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set arrival [clock_arrival $pin $min_max]
    if {$arrival eq ""} continue
    dict lappend arrivals [clock_head $iterm] $arrival
  }
  return $arrivals
}

# Flop arrival ranges of the partitions, keyed by instance.
proc partition_ranges {min_max latency} {
  sta::find_timing_cmd 1
  set ranges [dict create]
  foreach index {0 1 2 3} {
    set arrival [clock_arrival [get_pins u_part$index/clk] $min_max]
    dict set ranges u_part$index [list [expr {$arrival + [lindex $latency 0]}] [expr {$arrival + [lindex $latency 1]}] $arrival]
  }
  return $ranges
}

# SPREAD
# Late arrivals with the slow view, early ones with the fast view.
proc report_clock_spread {} {
  foreach {corner min_max pattern} {slow max *adige_part_slow.lib fast min *adige_part_fast.lib} {
    set latency [view_latency $pattern]
    set all {}
    dict for {name range} [partition_ranges $min_max $latency] {
      lassign $range low high pin
      utl::report [format "clock %s %s: pin %.3f, flops %.3f to %.3f ns" $corner $name $pin $low $high]
      lappend all $low $high
    }
    dict for {group arrivals} [top_arrivals $min_max] {
      set arrivals [lsort -real $arrivals]
      utl::report [format "clock %s top %s: %d flops, %.3f to %.3f ns" $corner $group [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end]]
      lappend all [lindex $arrivals 0] [lindex $arrivals end]
    }
    set all [lsort -real $all]
    utl::report [format "clock %s spread over the hierarchy: %.3f ns (%.3f to %.3f)" $corner \
      [expr {[lindex $all end] - [lindex $all 0]}] [lindex $all 0] [lindex $all end]]
  }
}
