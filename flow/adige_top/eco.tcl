# ECO ON THE ROUTED TOP
# Run by ORFS's 'run' target in the variants eco1 and eco2, from the routed
# database of the variant before it and the parasitics that sign-off extracted
# from it (ECO_SPEF_DIR). The flow's own extraction is nominal, and sign-off
# reads the slow corner with maximum RC and the fast one with minimum RC, so
# the last repairs are made on sign-off's parasitics. ECO_ROUND 1 starts
# from the base variant into eco1, ECO_ROUND 2 from eco1 into eco2 (ROUNDS
# below). A round:
#   1. read the routed database, the SDC in the functional mode and both
#      SPEFs;
#   2. remove the fill, give each load of a tie cell its own, buffer the
#      output ports that have none, remove rebuffer chains, and start
#      incremental global routing;
#   3. repair slew, capacitance and fanout, then setup in the functional
#      mode, then hold in a view of every mode's hold checks, then slew again
#      on the new buffers, and upsize or buffer what is left;
#   4. legalise, moving neighbours as little as the new and resized cells need;
#   5. destroy the wires of every net whose pins were changed or moved, end
#      global routing and route them;
#   6. repair antennas with diodes and route again, at most ECO_ANTENNA_ROUNDS
#      times;
#   7. fill, connect the supplies and write 6_1_fill.odb and its SDC, from
#      which the flow's do-6_report and do-gds write 6_final.*.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(ADIGE_ROOT)/flow/common/eco_procs.tcl

# CONSTRAINTS
# Setup is repaired in sign-off's functional mode, which binds it (10 ns);
# the flow's own mode, with scan enable and the test mode free, times
# scan and reset-bypass paths against the functional periods and bounds,
# which no sign-off mode does. Hold is repaired after it in a view of all
# hold checks (HOLD VIEW below).
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ADIGE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# PARASITICS
foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    utl::error FLW 301 "no sign-off parasitics at $file"
  }
  read_spef -corner $corner $file
}

eco_report "start, sign-off parasitics"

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
      if {![llength $loads]} continue
      # The tie itself moves beside its first load when that is over 20 um away.
      lassign [[lindex $loads 0] getAvgXY] -> x y
      lassign [$output getAvgXY] -> tie_x tie_y
      if {abs($x - $tie_x) + abs($y - $tie_y) > 20 * [$block getDbUnitsPerMicron]} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        incr added
      }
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
  utl::info FLW 304 "ECO: $added tie cells added or moved, one beside each load"
}
split_ties

# PORT BUFFERS
# Sign-off wants a buffer or pad at each port that switches. The scan chains
# drive scan_out straight from their last flops, which also feed their
# functional loads, so each output port whose driver is not a buffer gets one
# beside its pin, unless ECO_PORT_BUFFER is empty. The port keeps its net,
# and the flop and its loads move to a new one: new nets on a port were left
# without guides by the incremental global route.
proc buffer_output_ports {} {
  if {$::env(ECO_PORT_BUFFER) eq ""} {
    utl::info FLW 310 "ECO: output ports left as they are (ECO_PORT_BUFFER empty)"
    return
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[string match *buf* [$driver_master getName]] || [$driver_master isBlock]} continue
    set name "eco_port_[$bterm getName]"
    regsub -all {[][]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    # Two rows in from the core edge: the chain's last flop stands on the
    # edge row beside its pin.
    set inset [expr {2 * [$master getHeight]}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - [$master getHeight] - $inset)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 310 "ECO: $added output ports get a buffer beside their pin"
}
buffer_output_ports
set chains [rebuffer_chains]
utl::info FLW 307 "ECO: [llength $chains] buffers in rebuffer chains removed"
if {[llength $chains]} {
  remove_buffers {*}$chains
}

# INCREMENTAL GLOBAL ROUTING
# It starts from the routed wires, so the nets that the two edits above
# changed lose theirs first; it then follows the repairs below.
destroy_touched_wires $before_insts $before_nets
source $::env(ADIGE_ROOT)/flow/common/route_layers.tcl
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
# ROUNDS
# Round 1 repairs with every move. Its new cells are estimated where the
# repair puts them, before legalising, and the legaliser carried some far
# (eco-7: buf_1 fanout buffers drove 220 fF at 1.1 ns of slew, and setup
# missed by 1.82 ns after routing). So its new fanout and wire buffers
# start at ECO_MIN_BUFFER, and round 2, on sign-off's parasitics of round 1's
# layout, only resizes and swaps pins, which moves little.
proc upsize_new_buffers {before_insts} {
  set floor [[ord::get_db] findMaster $::env(ECO_MIN_BUFFER)]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before_insts [$inst getName]]} continue
    # Only repair_design's fanout and wire buffers; hold buffers keep their
    # delay. Raising its load_slew buffers too (trial fb1) changed the hold
    # repair, and a hold buffer on ev_in_data[23] stood so far from the pin
    # that the port drove 1.18 pF (-5.17 ns).
    if {![regexp {(^|/)(fanout|wire)\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^sg13g2_buf_(\d+)$} [$master getName] -> size]} continue
    if {$size >= [lindex [regexp -inline {\d+$} [$floor getName]] 0]} continue
    $inst swapMaster $floor
    incr count
  }
  utl::info FLW 309 "ECO: $count new buffers raised to [$floor getName]"
}
if {$::env(ECO_ROUND) == 1} {
  repair_design -slew_margin 20 -cap_margin 20
  upsize_new_buffers $before_insts
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffering \
    -skip_gate_cloning
}
eco_report "after setup repair, functional mode"

# HOLD VIEW
# The functional mode with scan enable and the BIST enables free, so that
# shift and BIST paths are in, and with the register handshake's hold checks
# kept, as shift and capture keep them with clk and reg_clk in phase, and
# with the reset pins' removal checks of those modes. The
# test mode stays at 0: with it free, the reset bypass would take the
# functional reset bounds.
unset_case_analysis [concat [get_ports scan_en] [get_pins {u_part*/bist_en}] [get_pins -hierarchical {*u_macro/A_BIST_EN}]]
unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The scan modes also time the reset pins as pins of their clocks, with
# their removal checks.
unset_path_exceptions -hold -from [get_ports {rst_n reg_rst_n trst_n}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
if {$::env(ECO_ROUND) == 1} {
  repair_design -slew_margin 20 -cap_margin 20
  upsize_new_buffers $before_insts
}
# repair_design leaves clock nets alone, and the repairs after the tree left
# some above a fanout of 8.
source $::env(ADIGE_ROOT)/flow/adige_top/clock_fanout.tcl
split_clock_fanout 8

# SIGNAL FANOUT
# Sign-off holds every driver to the SDC's fanout limit of 8, and each
# antenna diode is a load. Diodes that round 1's antenna repair put on a
# buffer's net left it at 12 (fanout3941 in the rebuilt top). The loads
# farthest from such a driver move, in groups of at most the limit sorted by
# x, to new buffers beside them on the same net, as many as leave the driver
# within the limit. The count is the timer's, as sign-off's is.
proc fanout_over {limit} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text "\n"] {
    # A slack of -1 is printed blank.
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-\d+)?\s*\(VIOLATED\)} $line -> name - count]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    # A partition's inputs carry no fanout load in its view, and stay.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend loads $iterm }
    }
    lappend over [list $net $driver $loads $count]
  }
  return $over
}

set ::fanout_serial 0
proc split_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_MIN_BUFFER)]
  set added 0
  foreach entry [fanout_over $limit] {
    lassign $entry net driver loads count
    set groups [expr {($count - $limit + $limit - 2) / ($limit - 1)}]
    set moving [expr {$count - $limit + $groups}]
    if {$moving > [llength $loads]} {
      utl::warn FLW 312 "ECO: [$net getName] has $count loads, too many of them ports to split"
      continue
    }
    lassign [$driver getAvgXY] -> driver_x driver_y
    set far {}
    foreach load $loads {
      lassign [$load getAvgXY] -> x y
      lappend far [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y]
    }
    set far [lrange [lsort -integer -decreasing -index 1 $far] 0 [expr {$moving - 1}]]
    set far [lsort -integer -index 2 $far]
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * $moving / $groups}]
      set last [expr {($group + 1) * $moving / $groups - 1}]
      set name "eco$::env(ECO_ROUND)_fanout_[incr ::fanout_serial]"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set sum_x 0
      set sum_y 0
      foreach member [lrange $far $first $last] {
        lassign $member load -> x y
        $load disconnect
        $load connect $output
        incr sum_x $x
        incr sum_y $y
      }
      set size [expr {$last - $first + 1}]
      $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  utl::info FLW 311 "ECO: $added buffers keep every signal net within a fanout of $limit"
  return $added
}

# PARTITION NET DIODES
# The partition's abstract has no antenna areas, so the flow puts a diode
# beside each partition input and each gate that a partition output drives
# (partition_antennas.tcl). A buffer that the ECO puts on such a net takes
# those gates behind it and leaves the net with none: fanout6741 on u_part1's
# res_out_valid read 236 in the kit's deck without diode credit. Each
# partition net without a diode gets one beside each of its gates, or beside
# the partition pin for an input, placed before legalising so that it moves
# no further than its neighbours.
set ::partition_diode_serial 0
proc partition_net_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "adige_part"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set direction [[$iterm getMTerm] getIoType]
      if {$direction ni {INPUT OUTPUT}} continue
      set diodes 0
      set gates {}
      foreach sink [$net getITerms] {
        set other [$sink getInst]
        if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
          incr diodes
        } elseif {[$sink isInputSignal] && ![[$other getMaster] isBlock]} {
          lappend gates $other
        }
      }
      if {$diodes} continue
      set places {}
      if {$direction eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend places [list $x $y] }
      } else {
        foreach gate $gates {
          lappend places [list [[$gate getBBox] xMax] [[$gate getBBox] yMin] $gate]
        }
      }
      foreach place $places {
        lassign $place x y gate
        set diode [odb::dbInst_create $block $master "eco$::env(ECO_ROUND)_diode_[incr ::partition_diode_serial]"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        lappend added [list $diode $x $y]
      }
    }
  }

  # An input port's net is long from the pin to its gates, and sign-off's
  # antenna check gives the port no credit: ev_in_data[23] read 529 at a hold
  # buffer that the flow's repair put on it. Each gate of an input port's
  # net without a diode gets one beside it too.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set diodes 0
    set gates {}
    foreach sink [$net getITerms] {
      set other [$sink getInst]
      if {[[$other getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } elseif {[$sink isInputSignal] && ![[$other getMaster] isBlock]} {
        lappend gates $other
      }
    }
    if {$diodes} continue
    foreach gate $gates {
      set x [[$gate getBBox] xMax]
      set y [[$gate getBBox] yMin]
      set diode [odb::dbInst_create $block $master "eco$::env(ECO_ROUND)_diode_[incr ::partition_diode_serial]"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend added [list $diode $x $y]
    }
  }
  utl::info FLW 314 "ECO: [llength $added] diodes on partition and input port nets that had none"
  return $added
}

# Where legalising left each new diode, as its distance from its place.
proc report_diodes {added} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach entry $added {
    lassign $entry diode x y
    lassign [$diode getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    utl::info FLW 315 "ECO: [$diode getName] on [[[$diode findITerm A] getNet] getName] placed [format %.1f $distance] um from its gate or pin"
  }
}

# DRIVERS LEFT OVER THEIR LIMITS

# A net that these edits change keeps its sign-off parasitics in this
# session, so each driver is taken once; sign-off extracts the result.
set handled [dict create]
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  dict for {inst driver} [violators [expr {$::env(ECO_ROUND) == 2 ? $::env(ECO_LIMIT_MARGIN) : 0}]] {
    if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    if {[dict exists $handled [$inst getName]]} continue
    dict set handled [$inst getName] 1
    set master [larger [$inst getMaster]]
    if {$master eq ""} {
      buffer_beside $inst $driver
      incr resized
      continue
    }
    set from [[$inst getMaster] getName]
    if {[catch {$inst swapMaster $master} message]} {
      utl::warn FLW 308 "ECO: [$inst getName] does not take [$master getName] ($message)"
      buffer_beside $inst $driver
    } else {
      utl::info FLW 306 "ECO: [$inst getName] from $from to [$master getName]"
    }
    incr resized
  }
  if {$resized == 0} break
}
set new_diodes [partition_net_diodes]
split_fanout 8
eco_report "after repair, before legalising"

# LEGALISING
# With every unchanged cell locked, the legaliser carried new cells up to
# 557 um from their place in the crowded logic strip (eco-6), and their long
# wires missed setup by 1.97 ns. Neighbours may move instead; each net that
# they touch is routed again. New cells of the ingress join its band first.
source $::env(ADIGE_ROOT)/flow/adige_top/ingress_repair.tcl
detailed_placement
check_placement -verbose
report_diodes $new_diodes

# TOUCHED NETS
lassign [destroy_touched_wires $before_insts $before_nets] moved touched
utl::info FLW 302 "ECO: $moved cells new, resized or moved; $touched nets to route again"
global_route -end_incremental

# DETAILED ROUTING
# The layers are those that route_layers.tcl set.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
# Diodes that the antenna repair added can take a net over the fanout
# limit; those nets are split and routed once more.
if {[llength [fanout_over 8]]} {
  lassign [snapshot] before_insts before_nets
  global_route -start_incremental
  split_fanout 8
  set new_diodes [partition_net_diodes]
  detailed_placement
  check_placement -verbose
  report_diodes $new_diodes
  lassign [destroy_touched_wires $before_insts $before_nets] moved touched
  utl::info FLW 302 "ECO: $moved cells new or moved for the fanout limit; $touched nets to route again"
  global_route -end_incremental
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[llength [fanout_over 8]]} {
    utl::warn FLW 313 "ECO: [llength [fanout_over 8]] nets over the fanout limit after the last antenna repair"
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  # A net that the incremental global route left without guides gets them
  # in one more incremental round.
  global_route -start_incremental
  global_route -end_incremental
  detailed_route {*}$route_args
}
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  utl::error FLW 303 "the ECO left nets unrouted (listed above; database in 6_0_eco_unrouted.odb)"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

eco_report "end, sign-off parasitics on the unchanged nets and none on the rerouted ones"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
