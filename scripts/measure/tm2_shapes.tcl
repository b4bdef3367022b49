# DATABASE
if {![info exists ::env(MEASURE_DB)] || ![file readable $::env(MEASURE_DB)]} {
  puts "tm2-shapes: FAIL, no readable database in MEASURE_DB"
  exit 1
}
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
if {$layer eq "NULL"} {
  puts "tm2-shapes: FAIL, the technology has no layer TopMetal2"
  exit 1
}

proc write_box {file box {x 0} {y 0}} {
  puts $file [format "TopMetal2 %.3f %.3f %.3f %.3f" [expr {([$box xMin] + $x) / $::dbu}] [expr {([$box yMin] + $y) / $::dbu}] \
    [expr {([$box xMax] + $x) / $::dbu}] [expr {([$box yMax] + $y) / $::dbu}]]
}

# SUPPLY WIRES, VIAS AND PINS
# Signal routing stops at Metal5 on both levels, so only the special wires
# and the pins can reach TopMetal2 before the GDS is written.
set file [open $::env(MEASURE_BOXES) w]
puts $file "# TopMetal2 of [$block getName] from $::env(MEASURE_DB), in um"
set count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $layer} {
            write_box $file $via_box $x $y
            incr count
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        write_box $file $box
        incr count
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        write_box $file $box
        incr count
      }
    }
  }
}
close $file
puts "tm2-shapes: $count TopMetal2 boxes of [$block getName] in $::env(MEASURE_BOXES)"
