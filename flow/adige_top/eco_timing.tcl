# ECO TIMING ROUND AFTER THE FUNCTIONAL ECO
# Run by ORFS's 'run' target in the variant eco4, from eco3 and the
# parasitics that sign-off extracted from it (ECO_SPEF_DIR). Cells of the
# released layout stay as they are: they are dont_touch for the repairs and
# locked while the new cells are legalised, so repairs can only add buffers
# or resize the cells that eco3 added (listed in ECO_NEW_CELLS).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(ADIGE_ROOT)/flow/common/eco_procs.tcl

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ADIGE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    utl::error FLW 301 "no sign-off parasitics at $file"
  }
  read_spef -corner $corner $file
}
eco_report "start, sign-off parasitics"

# START CELLS
set block [ord::get_db_block]
set new [dict create]
set file [open $::env(ECO_NEW_CELLS)]
foreach name [split [read $file] "\n"] {
  if {$name ne ""} { dict set new $name 1 }
}
close $file
lassign [snapshot] before_insts before_nets
remove_fillers
set start_status [dict create]
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]]} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  lappend frozen [$inst getName]
}
set_dont_touch [get_cells $frozen]
utl::info FLW 330 "ECO: [llength $frozen] start cells dont_touch, [dict size $new] new cells free"

source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# REPAIRS
# Slew, capacitance and fanout first, without margin: the start nets met
# them on these parasitics, so only new nets can need it.
repair_design
eco_report "after repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning
eco_report "after setup repair, functional mode"

# HOLD VIEW
# As in eco.tcl: scan enable and the BIST enables free, the register
# handshake's and the reset pins' hold checks kept, the test mode at 0.
unset_case_analysis [concat [get_ports scan_en] [get_pins {u_part*/bist_en}] [get_pins -hierarchical {*u_macro/A_BIST_EN}]]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n trst_n}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_report "after hold repair, every mode's hold checks"

# LEGALISING
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement -verbose

# TOUCHED NETS
lassign [destroy_touched_wires $before_insts $before_nets] moved touched
utl::info FLW 302 "ECO: $moved cells new or changed; $touched nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  utl::error FLW 303 "the ECO left nets unrouted (listed above; database in 6_0_eco_unrouted.odb)"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set file [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $file [join [lsort $names] "\n"]
close $file

eco_report "end, sign-off parasitics on the unchanged nets and none on the rerouted ones"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
