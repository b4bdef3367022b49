set limit 40.0
set partition_master [expr {[info exists ::env(CHANNEL_MASTER)] ? $::env(CHANNEL_MASTER) : "adige_part"}]

# INPUT
# MEASURE_DB is a database, or a DEF read on the LEF files in MEASURE_LEFS.
if {![info exists ::env(MEASURE_DB)] || ![file readable $::env(MEASURE_DB)]} {
  puts "channels: FAIL, no readable database in MEASURE_DB"
  exit 1
}
set source $::env(MEASURE_DB)
if {[file extension $source] eq ".def"} {
  foreach lef $::env(MEASURE_LEFS) { read_lef $lef }
  read_def $source
} else {
  read_db $source
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![$inst isPlaced]} {
    puts "channels: FAIL, [$inst getName] is not placed"
    exit 1
  }
  lappend partitions $inst
}
if {[llength $partitions] < 2} {
  puts "channels: FAIL, [llength $partitions] placed instances of $partition_master in [$block getName]"
  exit 1
}

# Length of the overlap of two ranges, negative for a gap.
proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
}

proc crosses {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]}]
}

# NEIGHBOURING PAIRS
# Two instances are neighbours when they face each other over a strip that no
# third instance enters. A vertical channel lies between instances that share
# rows, a horizontal one between instances that share columns. Overlapping
# instances are always reported, with the overlap as a negative width.
set widths {}
set failures 0
foreach first $partitions {
  foreach second $partitions {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set shared_x [overlap [$a xMin] [$a xMax] [$b xMin] [$b xMax]]
    set shared_y [overlap [$a yMin] [$a yMax] [$b yMin] [$b yMax]]
    if {$shared_x > 0 && $shared_y > 0} {
      set kind overlapping
      set width [expr {-min($shared_x, $shared_y)}]
    } elseif {$shared_y > 0} {
      set kind vertical
      set width [expr {-$shared_x}]
      set strip [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                      [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$shared_x > 0} {
      set kind horizontal
      set width [expr {-$shared_y}]
      set strip [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                      [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
    } else {
      continue
    }
    if {$kind ne "overlapping" && $width > 0} {
      set blocked 0
      foreach other $partitions {
        if {$other ne $first && $other ne $second && [crosses [$other getBBox] {*}$strip]} { set blocked 1 }
      }
      if {$blocked} continue
    }
    set microns [expr {$width / $dbu}]
    set ok [expr {$microns > 0 && $microns <= $limit}]
    if {!$ok} { incr failures }
    lappend widths $microns
    puts [format "  %-5s %-10s channel %-8s %-8s %8.2f um" [expr {$ok ? "pass" : "miss"}] $kind \
      [$first getName] [$second getName] $microns]
  }
}

# SUMMARY
if {![llength $widths]} {
  puts "channels: FAIL, no neighbouring pair among [llength $partitions] instances of $partition_master"
  exit 1
}
set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
puts [format "channels: %s, %d channels between %d instances of %s from %.2f to %.2f um, each above 0 and at most %.0f um" \
  $verdict [llength $widths] [llength $partitions] $partition_master \
  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $limit]
exit [expr {$failures == 0 ? 0 : 1}]
