set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo $::env(BANK_HALO)
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {bank\D*(\d)} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}

# DOUT CAPTURE FLOPS
# Every A_DOUT bit goes straight into a flop, and the macro's 7.3 ns clock to
# output leaves little for the wire. Each capture flop is fixed in one of the
# two rows next to its bank's pin edge, under its own pin. An inclusive region
# would do the same, but it stops timing-driven placement (RSZ-2008).
proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { return $row }
  }
  utl::error FLW 105 "no row at y [expr {$y / 1000.0}] um"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_bottom [$core yMin]
set halo_dbu [expr {round($halo * $dbu)}]
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {$index < 2} {
    set edge [expr {[$box yMin] - $halo_dbu}]
    set first [expr {$core_bottom + (($edge - $core_bottom) / $row_height - 1) * $row_height}]
    set step [expr {-$row_height}]
  } else {
    set edge [expr {[$box yMax] + $halo_dbu}]
    set first [expr {$core_bottom + (($edge - $core_bottom + $row_height - 1) / $row_height) * $row_height}]
    set step $row_height
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend pins [list $iterm [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }

  set count 0
  foreach entry [lsort -integer -index 1 $pins] {
    lassign $entry iterm pin_x
    foreach sink [[$iterm getNet] getITerms] {
      set flop [$sink getInst]
      if {![$sink isInputSignal] || ![[$flop getMaster] isSequential]} continue
      set row [row_at $block [expr {$first + ($count % 2) * $step}]]
      set width [[$flop getMaster] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site_width) * $site_width}]
      $flop setOrient [$row getOrient]
      $flop setLocation $x [[$row getBBox] yMin]
      $flop setPlacementStatus FIRM
      incr count
    }
  }
  utl::info FLW 103 "bank $index: $count capture flops fixed beside its pins"
}
