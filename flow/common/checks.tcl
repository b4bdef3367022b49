proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      utl::warn FLW 111 "macro [$inst getName] is not placed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::warn FLW 112 "macro [$inst getName] leaves the die"
      incr faults
    }
    foreach other $macros {
      if {[string compare [$inst getName] [$other getName]] >= 0} continue
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        utl::warn FLW 113 "macros [$inst getName] and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} { utl::error FLW 114 "$faults macro placement faults" }
  utl::info FLW 115 "[llength $macros] macros placed inside the die, none overlapping"
}

proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        utl::warn FLW 121 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  if {$open} { utl::error FLW 122 "$open supply pins left open by global_connect" }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      # Before placement the cells stand at the origin, so only the grid itself is traced.
      if {$stage eq "floorplan"} {
        check_power_grid -net [$net getName] -floorplanning
      } else {
        check_power_grid -net [$net getName]
      }
    }
  }
  utl::info FLW 123 "every supply pin is connected and every supply net passes check_power_grid"
}

proc check_constrained {} {
  if {![check_setup -verbose]} {
    utl::error FLW 131 "check_setup found unconstrained or unclocked paths"
  }
}
