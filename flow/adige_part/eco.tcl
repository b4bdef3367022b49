# ECO ON THE ROUTED PARTITION
# Run by ORFS's 'run' target in the variant eco1, from the routed base
# variant and the parasitics that sign-off extracted from it (ECO_SPEF_DIR).
# The flow's own extraction is nominal, and sign-off's misses a few slew
# limits that the flow's repairs did not see (a clock gate's enable 280 um
# from its nor4 driver read 2.599 ns against 2.507 in the 266-row
# partition). Each driver of a net within ECO_LIMIT_MARGIN of a slew or
# capacitance limit takes a larger drive, and each bank pin of a net that
# reaches two banks gets an antenna diode. The touched nets are routed again,
# and the result is filled and written as 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)
source $::env(ADIGE_ROOT)/flow/common/eco_procs.tcl

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ADIGE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
foreach {corner file} [list slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef] {
  if {![file exists $file]} {
    utl::error FLW 401 "no sign-off parasitics at $file"
  }
  read_spef -corner $corner $file
}
eco_report "start, sign-off parasitics"
lassign [snapshot] before_insts before_nets

# DRIVERS NEAR THEIR LIMITS
remove_fillers
global_route -start_incremental
set resized 0
dict for {inst driver} [violators $::env(ECO_LIMIT_MARGIN)] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set master [larger [$inst getMaster]]
  if {$master eq "" || [catch {$inst swapMaster $master}]} {
    buffer_beside $inst $driver
  } else {
    utl::info FLW 402 "ECO: [$inst getName] to [$master getName]"
  }
  incr resized
}
utl::info FLW 403 "ECO: $resized drivers near a slew or capacitance limit changed"
eco_report "after repair, before legalising"

# DIODES BESIDE THE BANKS' SHARED PINS
# The BIST address and controls of two banks that face each other across the
# strip share one net, which the router lays as a straight Metal4 run of
# about 330 um from one bank's pin to the other's and joins to its driver on
# Metal5. The kit's antenna deck without credit for small diodes adds that
# run to the gates inside both banks before the driver is joined: eight such
# gates read 216 to 236 against 200 (top-11). Each bank pin of a net that
# reaches two banks gets a diode just outside the bank's halo, below its
# pin, placed before legalising.
proc bank_pair_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(($::env(BANK_HALO) + 0.5) * $dbu)}]
  set height [$master getHeight]
  set serial 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    set banks {}
    set diodes 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      } elseif {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend pins $iterm
        lappend banks [$inst getName]
      }
    }
    if {$diodes || [llength [lsort -unique $banks]] < 2} continue
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        utl::error FLW 406 "no shape for pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set box [[$iterm getInst] getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $gap - $height}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      set diode [odb::dbInst_create $block $master "eco_bank_diode_[incr serial]"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      utl::info FLW 407 "ECO: [$diode getName] on [$net getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  utl::info FLW 408 "ECO: $serial diodes beside bank pins of nets that reach two banks"
  return $serial
}
bank_pair_diodes

# LEGALISING AND ROUTING
detailed_placement
check_placement -verbose
lassign [destroy_touched_wires $before_insts $before_nets] moved touched
utl::info FLW 404 "ECO: $moved cells new, resized or moved; $touched nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/6_0_eco_unrouted.odb
  utl::error FLW 405 "the ECO left nets unrouted (listed above; database in 6_0_eco_unrouted.odb)"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
eco_report "end, sign-off parasitics on the unchanged nets and none on the rerouted ones"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
