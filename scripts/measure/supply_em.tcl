set margin 1.25

proc give_up {message} {
  puts "supply-em: FAIL, $message"
  exit 1
}

# DESIGN
if {![info exists ::env(MEASURE_DB)] || ![file readable $::env(MEASURE_DB)]} { give_up "no readable database in MEASURE_DB" }
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# KIT LIMITS
# DCCURRENTDENSITY of the technology LEF: mA per um of width on a routing
# layer, mA per um2 of cut on a cut layer.
set tech_lef [expr {[info exists ::env(EM_TECH_LEF)] ? $::env(EM_TECH_LEF) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
if {![file readable $tech_lef]} { give_up "no technology LEF $tech_lef" }
set file [open $tech_lef]
set current ""
set limits [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> current]} continue
  if {[regexp {^END\s+(\S+)} $line]} {
    set current ""
  } elseif {$current ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;} $line -> value]} {
    dict set limits $current $value
  }
}
close $file
foreach layer {TopMetal2 TopVia2} {
  if {![dict exists $limits $layer]} { give_up "$tech_lef gives no DCCURRENTDENSITY for $layer" }
}
set wire_limit [dict get $limits TopMetal2]
set cut_limit [dict get $limits TopVia2]

# SHAPES
# The TopMetal2 boxes and the TopVia2 arrays of each supply net, and the
# taps.
set boxes [dict create]
set arrays [dict create]
foreach name {VDD VSS} {
  dict set boxes $name {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getCutLayer] getName] ne "TopVia2"} continue
        set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        set area [expr {$cuts * [$params getXCutSize] * [$params getYCutSize] / $dbu / $dbu}]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        dict lappend arrays "$name [expr {int(floor($x))}]" [list $x $y $cuts $area]
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        dict lappend boxes $name [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
          [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
}
set taps {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { give_up "no supply port $name" }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend taps [list $name [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}

proc inside {x y box} {
  lassign $box lx ly ux uy
  return [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
}

# CURRENTS
# The grid analysis writes the current of every resistor of a net at the
# measured power, in A. Each is scaled to 1.25 times that power.
set work [expr {[info exists ::env(EM_WORK)] ? $::env(EM_WORK) : ""}]
if {$work eq ""} { give_up "EM_WORK is not set" }
set worst_wire {0 "" ""}
set worst_array {0 "" ""}
set tap_current [dict create]
set array_current [dict create]
set wire_over 0
set array_over 0
set unmatched 0
foreach name {VDD VSS} {
  set file_name [file join $work "[$block getName].$name.em.csv"]
  if {![file readable $file_name]} { give_up "no currents in $file_name" }
  set file [open $file_name]
  gets $file header
  if {![string match "Node0 Layer,*Current" $header]} { give_up "unexpected header in $file_name: $header" }
  set lines 0
  while {[gets $file line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] != 7} { give_up "unparsed line in $file_name: $line" }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    if {![string is double -strict $amps]} { give_up "unparsed current in $file_name: $line" }
    incr lines
    set milliamps [expr {1000.0 * $margin * abs($amps)}]
    if {$layer0 eq "TopMetal2" && $layer1 eq "TopMetal2"} {
      # Width across the flow of the box that holds the segment
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set width 0
      foreach box [dict get $boxes $name] {
        if {![inside $x $y $box]} continue
        lassign $box lx ly ux uy
        set across [expr {abs($x1 - $x0) > abs($y1 - $y0) ? $uy - $ly : $ux - $lx}]
        set width [expr {max($width, $across)}]
      }
      if {$width == 0} { incr unmatched; continue }
      set density [expr {$milliamps / $width}]
      if {$density > $wire_limit} { incr wire_over }
      if {$density > [lindex $worst_wire 0]} {
        set worst_wire [list $density [format "%.2f mA over %.2f um at (%.1f, %.1f)" $milliamps $width $x $y] $name]
      }
      foreach tap $taps {
        if {[lindex $tap 0] ne $name} continue
        set box [lrange $tap 1 end]
        if {[inside $x0 $y0 $box] != [inside $x1 $y1 $box]} {
          dict set tap_current [join $tap " "] [expr {([dict exists $tap_current [join $tap " "]] ? [dict get $tap_current [join $tap " "]] : 0.0) + $milliamps}]
        }
      }
    } elseif {[lsort [list $layer0 $layer1]] eq {TopMetal1 TopMetal2}} {
      # psm splits an array into several resistors, which are summed on the
      # array nearest to their TopMetal1 node. That node lies on the line's
      # centre, and the TopMetal2 node can lie a few um aside in a bus.
      lassign [expr {$layer0 eq "TopMetal1" ? [list $x0 $y0] : [list $x1 $y1]}] x y
      set best ""
      set distance 1e9
      for {set column [expr {int(floor($x)) - 2}]} {$column <= int(floor($x)) + 2} {incr column} {
        if {![dict exists $arrays "$name $column"]} continue
        foreach array [dict get $arrays "$name $column"] {
          lassign $array array_x array_y
          if {abs($array_x - $x) > 0.5} continue
          set gap [expr {abs($array_y - $y)}]
          if {$gap < $distance} {
            set distance $gap
            set best $array
          }
        }
      }
      if {$best eq "" || $distance > 20.0} { incr unmatched; continue }
      dict set array_current $best [expr {([dict exists $array_current $best] ? [dict get $array_current $best] : 0.0) + $milliamps}]
      foreach tap $taps {
        if {[lindex $tap 0] eq $name && [inside $x $y [lrange $tap 1 end]]} {
          dict set tap_current [join $tap " "] [expr {([dict exists $tap_current [join $tap " "]] ? [dict get $tap_current [join $tap " "]] : 0.0) + $milliamps}]
        }
      }
    }
  }
  close $file
  if {$lines == 0} { give_up "no resistors in $file_name" }
}
if {$unmatched} { give_up "$unmatched TopMetal2 resistors or TopVia2 currents matched no shape of the database" }

# VIA ARRAYS
dict for {array milliamps} $array_current {
  lassign $array x y cuts area
  set capacity [expr {$cut_limit * $area}]
  set load [expr {$milliamps / $capacity}]
  if {$load > 1.0} { incr array_over }
  if {$load > [lindex $worst_array 0]} {
    set worst_array [list $load [format "%.2f mA through %d cuts (limit %.1f mA) at (%.1f, %.1f)" $milliamps $cuts $capacity $x $y] ""]
  }
}

# TAPS
# A tap passes every current that leaves its box, and its own width must
# carry that current.
set tap_over 0
set tap_text {}
foreach tap $taps {
  lassign $tap name lx ly ux uy
  set key [join $tap " "]
  set milliamps [expr {[dict exists $tap_current $key] ? [dict get $tap_current $key] : 0.0}]
  set capacity [expr {$wire_limit * ($ux - $lx)}]
  if {$milliamps > $capacity} { incr tap_over }
  lappend tap_text [format "%s %.0f mA (%.0f um, %.0f mA)" $name $milliamps [expr {$ux - $lx}] $capacity]
}
if {[llength $taps] == 0} { give_up "no taps" }

# SUMMARY
set failures [expr {$wire_over + $array_over + $tap_over}]
puts [format "supply-em: %s, [$block getName] at 1.25x the measured power: TopMetal2 at most %.2f mA/um (limit %.0f), %s %s, %d over; TopVia2 arrays at most %.0f%% of their limit, %s %s, %d over; taps: %s, %d over" \
  [expr {$failures ? "FAIL" : "PASS"}] [lindex $worst_wire 0] $wire_limit [lindex $worst_wire 2] [lindex $worst_wire 1] $wire_over \
  [expr {100.0 * [lindex $worst_array 0]}] [lindex $worst_array 2] [lindex $worst_array 1] $array_over [join $tap_text ", "] $tap_over]
exit [expr {$failures ? 1 : 0}]
