set supply 1.2
set limit_pct 0.8
set margin 1.25

proc give_up {message} {
  puts "ir-second: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
  return $::env($name)
}

# DESIGN
set database [setting MEASURE_DB]
if {![file readable $database]} { give_up "no readable database $database" }
read_db $database
set block [ord::get_db_block]
set level [$block getName]
foreach library [setting IR_LIBS] {
  if {![file readable $library]} { give_up "no Liberty file $library" }
  read_liberty $library
}
set constraints [setting IR_SDC]
if {![file readable $constraints]} { give_up "no constraints $constraints" }
read_sdc $constraints
set clock [get_clocks -quiet clk]
if {![llength $clock]} { give_up "$constraints defines no clock clk" }

# PARASITICS
# Extracted ones from IR_SPEF, or an estimate from placement with the
# flow's own layer values when IR_SPEF is empty, as before routing.
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  if {![file readable $::env(IR_SPEF)]} { give_up "no parasitics $::env(IR_SPEF)" }
  read_spef $::env(IR_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# BIST ACTIVITY
# The bench gives each SRAM enable its share of high cycles and its
# transitions per clk cycle over the BIST window. Every other pin is left to
# the timer's own propagation from its default input activity. That is more
# than BIST draws, since the event ports are idle then.
set file_name [setting IR_ACTIVITY]
if {![file readable $file_name]} { give_up "no activity file $file_name" }
set file [open $file_name]
set lines [split [read $file] "\n"]
close $file
set activity [dict create]
set complete 0
set window 0
foreach line $lines {
  if {![string match "ACTIVITY *" $line]} continue
  if {[regexp {^ACTIVITY pin (\S+) (\S+) (\S+) ([0-9.]+) ([0-9.]+)$} $line -> owner macro pin duty toggles]} {
    dict lappend activity [list $owner [string map {/ .} $macro] $pin] [list $duty $toggles]
  } elseif {[regexp {^ACTIVITY window_cycles (\d+)$} $line -> window]} {
  } elseif {[regexp {^ACTIVITY window_(start|end)_ns \d+$} $line] || [regexp {^ACTIVITY run \S+ \S+ \d+$} $line]} {
  } elseif {$line eq "ACTIVITY end"} {
    set complete 1
  } else {
    give_up "unparsed line in $file_name: $line"
  }
}
if {!$complete || $window == 0 || [dict size $activity] == 0} {
  give_up "$file_name holds no complete BIST window ($window cycles)"
}

# The four partitions run the same March C-, and a partition database takes
# the highest figures of the four copies for each of its banks.
set owners [expr {$level eq "adige_top" ? "top" : "u_part0 u_part1 u_part2 u_part3"}]
set annotated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "adige_part"} continue
  set macro [string map {/ .} [$inst getName]]
  set found 0
  foreach pin {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_MEN A_WEN A_REN} {
    set duty 0.0
    set toggles 0.0
    foreach owner $owners {
      if {![dict exists $activity [list $owner $macro $pin]]} continue
      lassign [lindex [dict get $activity [list $owner $macro $pin]] 0] owner_duty owner_toggles
      set duty [expr {max($duty, $owner_duty)}]
      set toggles [expr {max($toggles, $owner_toggles)}]
      set found 1
    }
    set_power_activity -pins [get_pins "[$inst getName]/$pin"] -activity $toggles -duty $duty -clock $clock
  }
  if {!$found} { give_up "no BIST activity for [$inst getName] in $file_name" }
  incr annotated
}
if {$annotated == 0} { give_up "no SRAM in $level" }

# POWER
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
report_power
set own_power $power

# A partition's power comes from its own run of this script, since its
# abstract carries no power. The grid analysis draws it at one node near the
# middle of each partition, which overstates the drop close to that node.
set partitions [lsearch -all -inline -exact [lmap inst [$block getInsts] { [$inst getMaster] getName }] adige_part]
if {[llength $partitions]} {
  set power_file [setting IR_PARTITION_POWER]
  if {![file readable $power_file]} { give_up "no partition power in $power_file" }
  set file [open $power_file]
  set text [string trim [read $file]]
  close $file
  if {![regexp {^adige_part ([0-9.eE+-]+)$} $text -> part_power]} { give_up "unparsed partition power in $power_file: $text" }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "adige_part"} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $part_power
    set power [expr {$power + $part_power}]
  }
}
if {[info exists ::env(IR_POWER_OUT)]} {
  file mkdir [file dirname $::env(IR_POWER_OUT)]
  set file [open $::env(IR_POWER_OUT) w]
  puts $file "$level $own_power"
  close $file
}

# KIT RESISTANCES
# The flow's set_layer_rc leaves its own values in the database, with vias at
# a tenth of the kit's technology LEF and Metal1 to Metal5 higher. The grid is
# solved on the LEF's values, as sign-off does.
set tech [[ord::get_db] getTech]
set tech_lef [expr {[info exists ::env(IR_TECH_LEF)] ? $::env(IR_TECH_LEF) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"}]
if {![file readable $tech_lef]} { give_up "no technology LEF $tech_lef" }
set file [open $tech_lef]
set current ""
set restored 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> current]} continue
  if {[regexp {^END\s+(\S+)} $line]} {
    set current ""
  } elseif {$current ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit value]} {
    set layer [$tech findLayer $current]
    if {$layer ne "NULL" && [$layer getResistance] != $value} {
      $layer setResistance $value
      incr restored
    }
  }
}
close $file

# STATIC DROP
# The grid is linear in the cell currents, so the drop at 1.25 times the power
# is 1.25 times the drop solved at the measured power.
set work [setting IR_WORK]
file mkdir $work
set worst {}
foreach {net level_volts} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $level_volts
  set voltages $work/$level.$net.voltage.csv
  file delete $voltages
  # With IR_EM set, the current of every resistor goes to a file of its own
  # for supply_em.tcl.
  set currents {}
  if {[info exists ::env(IR_EM)] && $::env(IR_EM) ne ""} {
    set currents [list -enable_em -em_outfile $work/$level.$net.em.csv]
    file delete $work/$level.$net.em.csv
  }
  analyze_power_grid -net $net -voltage_file $voltages -allow_reuse {*}$currents
  if {![file readable $voltages]} { give_up "the grid analysis of $net wrote no voltages" }
  set file [open $voltages]
  set drop -1.0
  set nodes 0
  foreach line [split [read $file] "\n"] {
    set fields [split $line ","]
    if {[llength $fields] < 4 || ![string is double -strict [string trim [lindex $fields end]]]} continue
    set volts [string trim [lindex $fields end]]
    set drop [expr {max($drop, abs($volts - $level_volts))}]
    incr nodes
  }
  close $file
  if {$nodes == 0} { give_up "no node voltages in $voltages" }
  set scaled_mv [expr {1000.0 * $margin * $drop}]
  set scaled_pct [expr {100.0 * $margin * $drop / $supply}]
  lappend worst [list $net $scaled_mv $scaled_pct [expr {1000.0 * $drop}] $nodes]
}

# SUMMARY
set failures 0
set parts {}
foreach entry $worst {
  lassign $entry net scaled_mv scaled_pct drop_mv nodes
  if {$scaled_pct > $limit_pct} { incr failures }
  lappend parts [format "%s %.2f mV (%.3f%%, %.2f mV at 1.0x over %d nodes)" $net $scaled_mv $scaled_pct $drop_mv $nodes]
}
puts [format "ir-second: %s, %s in BIST on all SRAMs, %.1f mW (%d SRAMs annotated, parasitics %s, %d layer resistances from the LEF), at 1.25x: %s, at most %.1f%% (%.1f mV)" \
  [expr {$failures ? "FAIL" : "PASS"}] $level [expr {1000.0 * $power}] $annotated $parasitics $restored [join $parts ", "] \
  $limit_pct [expr {10.0 * $limit_pct * $supply}]]
exit [expr {$failures ? 1 : 0}]
