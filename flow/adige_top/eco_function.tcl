# FUNCTIONAL ECO ON THE RELEASED TOP
# Run by ORFS's 'run' target in the variant eco3 (review R18, from eco2) or
# eco5 (review R39, from eco4), from the start's routed database and the
# patch that scripts/eco/functional_patch.py wrote from it and the synthesis
# of the changed RTL (ECO_PATCH_TCL). Only new cells move: every start cell
# is locked while the new ones are legalised, and only nets whose pins
# changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(ADIGE_ROOT)/flow/common/eco_procs.tcl

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ADIGE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [snapshot] before_insts before_nets
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# PATCH COMMANDS
proc driver_net {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 320 "ECO: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 321 "ECO: $name has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::env(ECO_PREFIX)_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 322 "ECO: no port $name" }
  return [$bterm getNet]
}

proc new_cell {name master output net x y role} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} { utl::error FLW 323 "ECO: could not create $name ($master)" }
  [$cell findITerm $output] connect $net
  $cell setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

proc connect_pin {name pin net} {
  [[$::block findInst $name] findITerm $pin] connect $net
}

proc rewire_pin {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 324 "ECO: no instance $name to rewire" }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  lappend ::rewired $iterm
}

set ::new_cells {}
set ::rewired {}
source $::env(ECO_PATCH_TCL)
utl::info FLW 325 "ECO: [llength $::new_cells] cells from the patch"

# WIDE NETS
# Synthesis leaves the high macro's bit mask on one net. Loads past the
# fanout limit are taken, sorted by x, in groups of at most the limit, each
# behind a buffer at the group's middle.
proc buffer_wide_nets {limit master_name} {
  set master [$::db findMaster $master_name]
  set added 0
  foreach cell $::new_cells {
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] -> x y
          lappend loads [list $iterm $x $y]
        }
      }
      if {[llength $loads] <= $limit} continue
      set loads [lsort -integer -index 1 $loads]
      set groups [expr {([llength $loads] + $limit - 1) / $limit}]
      for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
        set name "$::env(ECO_PREFIX)_fanout_[incr ::fanout_serial]"
        set buffer [odb::dbInst_create $::block $master $name]
        set branch [odb::dbNet_create $::block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach member $members {
          lassign $member iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend ::new_cells $buffer
        incr added
      }
    }
  }
  utl::info FLW 326 "ECO: $added buffers on new nets over a fanout of $limit"
}
set ::fanout_serial 0
buffer_wide_nets 8 sg13g2_buf_2

# OLD NETS PAST THE LIMIT
# Where the patch took a start net past the fanout limit, the loads that the
# patch gave it (new cells' pins and moved pins) go behind one buffer beside
# them.
proc buffer_new_loads {limit master_name} {
  set master [$::db findMaster $master_name]
  set patched [dict create]
  foreach cell $::new_cells {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { dict set patched $iterm 1 }
    }
  }
  foreach iterm $::rewired { dict set patched $iterm 1 }
  set added 0
  set nets [dict create]
  foreach iterm [dict keys $patched] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set loads 0
    set moving {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[dict exists $patched $iterm]} { lappend moving $iterm }
    }
    if {$loads <= $limit || [llength $moving] == $loads} continue
    set buffer_name "$::env(ECO_PREFIX)_fanout_[incr ::fanout_serial]"
    set buffer [odb::dbInst_create $::block $master $buffer_name]
    set branch [odb::dbNet_create $::block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach iterm $moving {
      lassign [$iterm getAvgXY] -> x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    incr added
  }
  utl::info FLW 327 "ECO: $added buffers keep start nets within a fanout of $limit"
}
buffer_new_loads 8 sg13g2_buf_2

# NETS BETWEEN THE STRIPS
# A new net from the east strip to the ingress in the west runs along the
# central channel, so its far loads go behind a chain of buffers placed in
# that channel every ECO_REPEATER_STEP um.
proc channel_repeaters {distance step master_name} {
  set master [$::db findMaster $master_name]
  set upper [[$::block findInst u_part0] getBBox]
  set lower [[$::block findInst u_part2] getBBox]
  set channel_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
  set limit [expr {round($distance * $::dbu)}]
  set spacing [expr {round($step * $::dbu)}]
  set added 0
  foreach cell $::new_cells {
    foreach output [$cell getITerms] {
      if {![$output isOutputSignal]} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      lassign [$output getAvgXY] -> driver_x driver_y
      set far {}
      set sum_x 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] -> x y
        if {abs($x - $driver_x) > $limit} {
          lappend far $iterm
          incr sum_x $x
        }
      }
      if {![llength $far]} continue
      set target_x [expr {$sum_x / [llength $far]}]
      set direction [expr {$target_x < $driver_x ? -1 : 1}]
      set stages [expr {max(1, abs($target_x - $driver_x) / $spacing)}]
      set feed $net
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set name "$::env(ECO_PREFIX)_repeater_[incr ::repeater_serial]"
        set buffer [odb::dbInst_create $::block $master $name]
        set branch [odb::dbNet_create $::block ${name}_net]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $branch
        set x [expr {$driver_x + $direction * $stage * abs($target_x - $driver_x) / ($stages + 1)}]
        $buffer setLocation $x $channel_y
        $buffer setPlacementStatus PLACED
        lappend ::new_cells $buffer
        set feed $branch
        incr added
      }
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $feed
      }
    }
  }
  utl::info FLW 328 "ECO: $added repeaters in the central channel"
}
set ::repeater_serial 0
channel_repeaters $::env(ECO_REPEATER_DISTANCE) $::env(ECO_REPEATER_STEP) $::env(ECO_REPEATER_BUFFER)

# LEGALISING
# Start cells are locked, so the legaliser moves only the new ones.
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

# NEW DRIVERS
# The patch's gates come at synthesis sizes, and several now drive a data
# path's select over a few hundred um. A new gate with four loads or more, or
# a net over 100 um across, takes the largest drive of its kind up
# to 4; then, on placement parasitics, a new driver still over its slew or
# capacitance limit takes the next drive. Legalising again places the
# larger cells.
proc net_span {net} {
  set first 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$first} {
      set x0 $x; set x1 $x; set y0 $y; set y1 $y; set first 0
    } else {
      set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
      set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
  }
  if {$first} { return 0 }
  return [expr {($x1 - $x0 + $y1 - $y0) / double($::dbu)}]
}
set upsized 0
foreach cell $::new_cells {
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal]} continue
    set driven [$output getNet]
    if {$driven eq "NULL"} continue
    set loads [llength [lsearch -all -inline -not [lmap iterm [$driven getITerms] {$iterm isInputSignal}] 0]]
    if {$loads < 4 && [net_span $driven] < 100} continue
    for {set step 0} {$step < 2} {incr step} {
      set master [larger [$cell getMaster]]
      if {$master eq "" || [regexp {_(8|16)$} [$master getName]]} break
      $cell swapMaster $master
    }
    incr upsized
  }
}
utl::info FLW 329 "ECO: $upsized new cells upsized for their loads"

# A new gate's net over 300 um across gets a strong buffer beside the gate,
# which takes all its loads.
set long_buffers 0
foreach cell $::new_cells {
  if {[string match sg13g2_buf* [[$cell getMaster] getName]]} continue
  foreach output [$cell getITerms] {
    if {![$output isOutputSignal]} continue
    set driven [$output getNet]
    if {$driven eq "NULL" || [net_span $driven] < 300} continue
    set name "$::env(ECO_PREFIX)_long_[incr long_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm [$driven getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $branch
    lassign [$cell getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
  }
}
utl::info FLW 335 "ECO: $long_buffers new nets over 300 um get a buffer beside their gate"
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  dict for {inst driver} [violators 0] {
    if {[dict exists $start_status [$inst getName]]} continue
    set master [larger [$inst getMaster]]
    if {$master eq ""} continue
    $inst swapMaster $master
    incr resized
  }
  if {$resized == 0} break
}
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

eco_report "patched and placed, before routing"

# TOUCHED NETS
lassign [destroy_touched_wires $before_insts $before_nets] moved touched
utl::info FLW 302 "ECO: $moved cells new or changed; $touched nets to route again"
global_route -end_incremental

# DETAILED ROUTING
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

# NEW CELLS
# Every cell that the patch, the buffering or the antenna repair added, for
# the timing round.
set names {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} { lappend names [$inst getName] }
}
set file [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $file [join [lsort $names] "\n"]
close $file

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_report "end"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
