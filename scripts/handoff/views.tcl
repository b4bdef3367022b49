# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow corner's clock to
# output, which hides hold misses at the level above.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set level [[ord::get_db_block] getName]
if {$level ne $::env(HANDOFF_LEVEL)} {
  error "the database holds $level, not $::env(HANDOFF_LEVEL)"
}

# The view SDC is the level's own in the flow mode, with every arc and no
# input driver.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PARASITICS
# Read after the SDC, as sign-off does, and with the SPEF's own divider,
# because net names of the tree hold slashes.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

write_timing_model -library_name ${level}_$::env(HANDOFF_CORNER) -cell_name $level $::env(HANDOFF_LIB_OUT)
if {[info exists ::env(HANDOFF_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
}
puts "HANDOFF VIEW $level $::env(HANDOFF_CORNER)"
