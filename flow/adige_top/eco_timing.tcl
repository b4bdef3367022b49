# ECO TIMING ROUND AFTER THE FUNCTIONAL ECO
# Run by ORFS's 'run' target in the variant eco4 (eco6), from eco3 (eco5)
# and the parasitics that sign-off extracted from it (ECO_SPEF_DIR). Cells of the
# released layout stay as they are and are locked while the new cells are
# legalised, so repairs can only add buffers or resize the cells that eco3
# added (listed in ECO_NEW_CELLS).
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
# Repairs may add buffers anywhere and resize the cells that eco3 added, but
# no start cell may move, change or go. So repair_timing runs without the
# moves that remove or resize cells, drivers over their limits are handled
# below, and any start cell whose master a repair changed anyway is put back.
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
set start_master [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]]} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_master [$inst getName] [$inst getMaster]
}
utl::info FLW 330 "ECO: [dict size $start_status] start cells kept, [dict size $new] new cells free"

source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# DRIVERS OVER THEIR LIMITS
# A new driver takes the next larger drive of its kind; a start driver, or a
# new one of the largest drive, gets a buffer beside it, of the drive that
# eco.tcl's rounds use.
set ::env(ECO_DRIVE_BUFFER) sg13g2_buf_8
for {set round 0} {$round < 3} {incr round} {
  set handled 0
  dict for {inst driver} [violators 0] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set master [expr {[dict exists $start_status [$inst getName]] ? "" : [larger [$inst getMaster]]}]
    if {$master eq ""} {
      buffer_beside $inst $driver
    } else {
      utl::info FLW 306 "ECO: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
    incr handled
  }
  if {$handled == 0} break
}
eco_report "after the drivers over their limits"

# A repair that stops with an error leaves the rest of the round to run;
# sign-off judges what is left.
proc eco_repair {args} {
  if {[catch {{*}$args} message]} {
    utl::warn FLW 331 "ECO: '$args' stopped: $message"
  }
}
# Setup: new cells are upsized first, with every start cell dont_touch, and
# then nets are buffered or split with nothing dont_touch, since a buffer in
# front of a dont_touch load is refused (RSZ-3006).
# The rerouted nets have no parasitics in this session: on the dev build
# sign-off then read setup 0.08 ns below this round's last report (+0.069
# against +0.148 ns), and the top is held to +0.1 ns. So this round repairs
# to a margin of 0.25 ns.
set setup_margin 0.25

# NEW LOADS ON START NETS
# With ECO_SPLIT_NEW_LOADS set, the new cells' pins on a start net whose
# driver lies on a path within the margin go behind a buffer beside that
# driver, which then drives little more than before the ECO. So do new pins
# on a macro's output, whatever its slack, since the macro's pins allow only
# 64 fF. The repairs below cannot do it: they refuse to buffer a start
# driver's routed net (RSZ-0075), and the limits pass over blocks.
if {[env_var_equals ECO_SPLIT_NEW_LOADS 1]} {
  set loads [dict create]
  foreach name [dict keys $new] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict lappend loads [$net getId] "$name/[[$iterm getMTerm] getName]"
    }
  }
  set split 0
  dict for {id pins} $loads {
    set net [odb::dbNet_getNet $block $id]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![dict exists $start_status [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/[[$driver getMTerm] getName]"]
    set macro [[$inst getMaster] isBlock]
    if {!$macro && [get_property $pin slack_max] >= $setup_margin} continue
    set dbu [$block getDbUnitsPerMicron]
    set name "eco_split_$id"
    set box [expr {$macro ? [$driver getBBox] : [$inst getBBox]}]
    insert_buffer -buffer_cell [expr {$macro ? "sg13g2_buf_4" : "sg13g2_buf_2"}] -net [get_nets -of_objects $pin] \
      -load_pins [get_pins $pins] -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    incr split
  }
  utl::info FLW 336 "ECO: $split start nets give their new loads to a buffer beside the driver"
  eco_report "after the new loads split"
}

# SLOW START DRIVERS
# With ECO_BUFFER_SLOW_DRIVERS set, a start gate of drive 1 or 2 on a path
# within the margin whose net holds more than 45 fF gets a buffer beside it
# that takes all its loads. New wires beside a long start net add coupling
# to it, and the gate may not be resized.
if {[env_var_equals ECO_BUFFER_SLOW_DRIVERS 1]} {
  set ::env(ECO_DRIVE_BUFFER) sg13g2_buf_8
  set slow [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                 -slack_max $setup_margin -sort_by_slack] {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set net [get_nets -of_objects $pin]
      if {![dict exists $start_status [$inst getName]] || [[$inst getMaster] isBlock]} continue
      if {![regexp {_[12]$} [[$inst getMaster] getName]]} continue
      if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
      if {[$net capacitance [sta::cmd_scene] max] <= 45e-15} continue
      dict set slow [$inst getName] $pin
    }
  }
  dict for {name pin} $slow {
    buffer_beside [$block findInst $name] $pin
  }
  utl::info FLW 337 "ECO: [dict size $slow] slow start drivers get a buffer beside them"
  eco_report "after the slow drivers"
}

set start_cells {}
foreach cell [get_cells *] {
  if {[dict exists $start_status [[sta::sta_to_db_inst $cell] getName]]} { lappend start_cells $cell }
}
set_dont_touch $start_cells
eco_repair repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -sequence "sizeup"
unset_dont_touch $start_cells
eco_report "after upsizing new cells, functional mode"
eco_repair repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -skip_size_down -sequence "buffer,split"
eco_report "after setup repair, functional mode"

# HOLD VIEW
# As in eco.tcl: scan enable and the BIST enables free, the register
# handshake's and the reset pins' hold checks kept, the test mode at 0.
unset_case_analysis [concat [get_ports scan_en] [get_pins {u_part*/bist_en}] [get_pins -hierarchical {*u_macro/A_BIST_EN}]]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n trst_n}]
eco_repair repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap -skip_size_down
eco_report "after hold repair, every mode's hold checks"

# START CELLS PUT BACK
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} continue
  if {[$inst getMaster] ne [dict get $start_master $name]} {
    utl::warn FLW 332 "ECO: $name was resized by a repair and is put back"
    $inst swapMaster [dict get $start_master $name]
    incr restored
  }
}
foreach name [dict keys $start_status] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 333 "ECO: start cell $name was removed by a repair"
  }
}
utl::info FLW 334 "ECO: $restored start cells put back to their masters"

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
