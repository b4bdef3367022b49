source $::env(ADIGE_ROOT)/flow/common/clock_port.tcl
set block [ord::get_db_block]

# SCAN FLOPS
# scan_replace crashes on IHP once the grid is built, so it runs here. Flops
# on the clocks in SCAN_EXCLUDED_CLOCKS (the TAP, which holds the test mode)
# keep their plain masters. The scan enables are joined to scan_en at once,
# and the chains are stitched after global placement.
set excluded {}
if {[info exists ::env(SCAN_EXCLUDED_CLOCKS)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [clock_port $inst] in $::env(SCAN_EXCLUDED_CLOCKS)} {
      $inst setDoNotTouch 1
      lappend excluded $inst
    }
  }
}

scan_replace

foreach inst $excluded {
  $inst setDoNotTouch 0
}

set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  $iterm connect $scan_enable
  incr scan_flops
}
utl::info FLW 104 "$scan_flops scan flops with enables on scan_en, [llength $excluded] flops left out"
