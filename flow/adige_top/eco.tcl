# ECO ON THE ROUTED TOP
# Run by ORFS's 'run' target in the variant ECO_VARIANT, from the routed
# database of the base variant and the parasitics that sign-off extracted
# from it (ECO_SPEF_DIR). The flow's own extraction is nominal, and sign-off
# reads the slow corner with maximum RC and the fast one with minimum RC, so
# the last repairs are made on sign-off's parasitics. One round:
#   1. read the routed database, the SDC in the flow's mode and both SPEFs;
#   2. remove the fill and start incremental global routing;
#   3. repair slew, capacitance and fanout, then setup, then hold, then slew
#      again on the new buffers;
#   4. legalise only new and resized cells, with every other cell locked;
#   5. destroy the wires of every net whose pins were changed or moved, end
#      global routing and route them;
#   6. repair antennas with diodes and route again, at most ECO_ANTENNA_ROUNDS
#      times;
#   7. fill, connect the supplies and write 6_1_fill.odb and its SDC, from
#      which the flow's do-6_report and do-gds write 6_final.*.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

# CONSTRAINTS
# The design's SDC as the tree stage reads it, with the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(ADIGE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
# In the flow's mode the test mode is free, so rst_n's 10 ns bound of the
# functional mode also covers the reset synchronisers' test bypass to every
# flop, which only the scan modes use (20 and 40 ns periods, timed by
# sign-off). The repairs here hold the test mode at 0, as func does; scan
# enable stays free, so that shift paths keep their hold repair.
set test_mode [get_pins u_part0/test_mode]
while {1} {
  set test_mode [get_pins -of_objects [get_nets -of_objects $test_mode] -filter "direction == output"]
  set driver [get_cells -of_objects $test_mode]
  if {![get_property [get_lib_cells -of_objects $driver] is_buffer]} break
  set test_mode [get_pins -of_objects $driver -filter "direction == input"]
}
set_case_analysis 0 $test_mode

# PARASITICS
foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    utl::error FLW 301 "no sign-off parasitics at $file"
  }
  read_spef -corner $corner $file
}

proc eco_report {stage} {
  utl::report "ECO $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "start, sign-off parasitics"

# SNAPSHOT
# Each instance's master and place, and each net's pins, before the edits.
proc snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}
lassign [snapshot] before_insts before_nets

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells, each driving only the
# next, on a side path and then fail on it (40 on rst_n's path to the
# acknowledge synchroniser's reset in the first run with a 0.4 ns margin).
# Every run of three or more such cells goes before the repairs.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set length 1
    set next $inst
    set members [list [$inst getName]]
    while {$length < 200} {
      set net [[$next findITerm X] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
      set load ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set load [$iterm getInst] }
      }
      if {$load eq "" || ![string match rebuffer* [$load getName]]} break
      set next $load
      lappend members [$next getName]
      incr length
    }
    if {$length >= 3} { lappend names {*}$members }
  }
  return [lsort -unique $names]
}

# EDITS
remove_fillers
source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# TIE CELLS
# A tie cell that drives pins far apart gives a slow edge at the far ones
# (a tie in the north of the east strip fed the BIST bit masks of both
# segment macros). Each load beyond the first gets a tie cell of its own
# beside it.
proc split_ties {} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
      foreach load [lrange $loads 1 end] {
        set name "[$inst getName]_split_$added"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        $load disconnect
        $load connect $tie_net
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        lassign [$load getAvgXY] -> x y
        $tie setLocation [expr {int($x)}] [expr {int($y)}]
        $tie setPlacementStatus PLACED
        incr added
      }
    }
  }
  utl::info FLW 304 "ECO: $added tie cells added, one for each load"
}
split_ties
set chains [rebuffer_chains]
utl::info FLW 307 "ECO: [llength $chains] buffers in rebuffer chains removed"
if {[llength $chains]} {
  remove_buffers {*}$chains
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -slew_margin 20 -cap_margin 20

# DRIVERS LEFT OVER THEIR LIMITS
# repair_design leaves a few nets over their capacitance or slew limit (a
# flop of the ingress that drives a partition pin 0.6 mm away). The driver of
# each such net takes the next larger drive of its kind, as often as that
# clears it and the kind has one.
proc violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} continue
    lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  }
  return [lsort -unique $drivers]
}

proc larger {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} { return "" }
  foreach next {2 4 8 16} {
    if {$next <= $size} continue
    set candidate [[ord::get_db] findMaster $stem$next]
    if {$candidate ne "NULL"} { return $candidate }
  }
  return ""
}

# A driver of the largest drive of its kind gets a buffer halfway to its
# loads, which takes them all.
proc buffer_midway {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  set net [$output getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  lassign [$output getAvgXY] -> x y
  set load_x 0
  set load_y 0
  foreach load $loads {
    lassign [$load getAvgXY] -> lx ly
    set load_x [expr {$load_x + $lx / double([llength $loads])}]
    set load_y [expr {$load_y + $ly / double([llength $loads])}]
  }
  set name "eco_midway_[$net getId]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_MIDWAY_BUFFER)] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach load $loads {
    $load disconnect
    $load connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation [expr {int(($x + $load_x) / 2)}] [expr {int(($y + $load_y) / 2)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 305 "ECO: [$inst getName] ([[$inst getMaster] getName]) has no larger drive; $name halfway to its [llength $loads] loads"
}

for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [violators] {
    if {[[$inst getMaster] isBlock]} continue
    set master [larger [$inst getMaster]]
    if {$master eq ""} {
      buffer_midway $inst
      incr resized
      continue
    }
    utl::info FLW 306 "ECO: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr resized
  }
  if {$resized == 0} break
}
eco_report "after repair, before legalising"

# LEGALISING
# Unchanged cells are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net is rerouted when one of its pins was added, removed, resized or
# moved. Its old wire is destroyed, so that the router takes it afresh.
lassign [snapshot] after_insts after_nets
set moved [dict create]
dict for {name state} $after_insts {
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne $state} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $after_nets $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 302 "ECO: [dict size $moved] cells new, resized or moved; $touched nets to route again"
global_route -end_incremental

# DETAILED ROUTING
# The layers are those that route_layers.tcl set.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 303 "the ECO left nets unrouted"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_report "end, sign-off parasitics on the unchanged nets and none on the rerouted ones"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
