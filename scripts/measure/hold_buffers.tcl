# MEASURE_LEVELS holds level:database pairs, the top first. A hardened
# level counts in the total as often as the top places it.
set limit $::env(MEASURE_HOLD_LIMIT_PCT)

# Hold repair (repair_timing) names every buffer it inserts holdN. The
# cells that hold no logic (fill, decap, tap and end cells) and the macros
# are left out of the standard-cell area.
proc measure {path} {
  if {![file isfile $path]} {
    error "no database at '$path'"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cell_area 0.0
  set cells 0
  set hold_area 0.0
  set holds 0
  set placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr placed [$master getName]
    }
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
    }
  }
  odb::dbDatabase_destroy $db
  return [list [list $cells $cell_area $holds $hold_area] $placed]
}

proc row {name copies cells cell_area holds hold_area} {
  global limit verdict
  set percent [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
  set mark ok
  if {$cell_area <= 0 || $percent >= $limit} {
    set mark FAIL
    set verdict FAIL
  }
  puts [format "%-10s %6s %8d %12.1f %6d %10.1f %6.2f  %s" $name $copies $cells $cell_area $holds $hold_area $percent $mark]
}

set verdict PASS
set total {0 0.0 0 0.0}
puts [format "%-10s %6s %8s %12s %6s %10s %6s" level copies cells "area um2" holds "area um2" "%"]
foreach entry $::env(MEASURE_LEVELS) {
  lassign [split $entry :] name path
  lassign [measure $path] figures placed
  if {![info exists top_placed]} {
    set top_placed $placed
    set copies 1
  } elseif {[dict exists $top_placed $name]} {
    set copies [dict get $top_placed $name]
  } else {
    error "the top places no $name"
  }
  row $name $copies {*}$figures
  set total [lmap sum $total value $figures {expr {$sum + $copies * $value}}]
}
row total "" {*}$total
puts "HOLD $verdict limit $limit%"
if {$verdict ne "PASS"} {
  exit 1
}
