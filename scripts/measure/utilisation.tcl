# The plan holds the routed partition at 52%. Within two points of it
# passes; a lower figure is area that the partition does not need, a higher
# one the congestion that the plan's margin is there to avoid.
set target 52.0
set tolerance 2.0

# INPUT
# MEASURE_DB is a database, or a DEF read on the LEF files in MEASURE_LEFS.
if {![info exists ::env(MEASURE_DB)] || ![file readable $::env(MEASURE_DB)]} {
  puts "utilisation: FAIL, no readable database in MEASURE_DB"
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
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$core_area <= 0} {
  puts "utilisation: FAIL, [$block getName] has no core area"
  exit 1
}

# CELLS AND MACROS
# A macro counts only where it lies inside the core.
set cell_area 0.0
set cells 0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + $width * double($height) / ($dbu * $dbu)}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* [$master getName]]} continue
  if {![$master isCore]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
}

# FIGURE
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0 || $cells == 0} {
  puts [format "utilisation: FAIL, %s has %d cells and %.0f um2 of core beside its macros" [$block getName] $cells $free_area]
  exit 1
}
set percent [expr {100.0 * $cell_area / $free_area}]
set verdict [expr {abs($percent - $target) <= $tolerance && $unplaced == 0 ? "PASS" : "FAIL"}]
puts [format "utilisation: %s, %s %.2f%% (%d cells, %.0f um2, over %.0f um2 of core less %.0f um2 of macros, %d unplaced), held at %.0f%% within %.0f points" \
  $verdict [$block getName] $percent $cells $cell_area $core_area $macro_area $unplaced $target $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
