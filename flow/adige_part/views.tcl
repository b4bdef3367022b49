# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow corner's clock to
# output, which hides hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# The view holds every arc, so the test controls stay free and the port
# drivers are left out of the arcs.
set ::adige_view 1
set ::env(ADIGE_MODE) flow
read_sdc $::env(ADIGE_ROOT)/constraints/adige_part.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model -library_name adige_part_$::env(VIEW_CORNER) $::env(VIEW_DIR)/adige_part_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/adige_part.lef
}
