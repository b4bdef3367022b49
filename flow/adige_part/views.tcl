# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow corner's clock to
# output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# PARASITICS
# A routed partition has its tree and the final report's SPEF beside it, so
# its arcs carry the propagated clock latency that the top's tree must allow for.
set spef [file rootname $::env(VIEW_ODB)].spef
set ::clock_tree_built [file exists $spef]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::clock_tree_built} {
  read_spef $spef
}

# The view holds every arc, so the test controls stay free and the port
# drivers are left out of the arcs.
set ::adige_view 1
set ::env(ADIGE_MODE) flow
read_sdc $::env(ADIGE_ROOT)/constraints/adige_part.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name adige_part_$::env(VIEW_CORNER) $::env(VIEW_DIR)/adige_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/adige_part.lef
}
