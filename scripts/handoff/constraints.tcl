# LIBERTY AND LAYOUT
# Every corner is loaded, so that each reference pin that the SDC picks
# for its port delays is the register nearest the mean at all three.
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
set level [[ord::get_db_block] getName]
if {$level ne $::env(HANDOFF_LEVEL)} {
  error "the database holds $level, not $::env(HANDOFF_LEVEL)"
}

# PARASITICS
# Sign-off writes its SPEF with '|' as the divider, so that net names that
# hold a slash stay whole. The divider is set to match while it is read.
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $::env(HANDOFF_SPEF_$corner)
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# CONSTRAINTS
# The views are written without a driving cell on the inputs, because
# write_timing_model would count its delay into every arc. The partition's
# SDC leaves it out under ::adige_view, and the top's sets it always, so the
# command does nothing while the top's SDC is read for a view.
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
if {$mode eq "view"} {
  set ::adige_view 1
  set ::env(ADIGE_MODE) flow
  rename ::set_driving_cell ::handoff_set_driving_cell
  proc ::set_driving_cell {args} {}
  read_sdc $::env(HANDOFF_SDC)
  rename ::set_driving_cell {}
  rename ::handoff_set_driving_cell ::set_driving_cell
} else {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(HANDOFF_SDC)
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)
puts "HANDOFF SDC $level $mode [llength [all_clocks]] clocks"
