# LIBERTY
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}

# NETLISTS
# The partition netlist defines module adige_part, so its Liberty view must
# not be read here, or the instances would link to the abstract.
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design adige_top
set partitions [get_cells -filter "ref_name == adige_part"]
if {[llength $partitions] != 4} {
  error "expected four adige_part instances, found [llength $partitions]"
}
set partition_names [lmap partition $partitions {get_full_name $partition}]

# PARASITICS
# The top's SPEF is read first. Reading a partition with -path then appends
# its side of every net that crosses the partition edge to the top's network
# at the instance pin, while a later read of the top would replace the whole
# network and drop the partition's side.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PART_SPEF)
}

# Every driver with a load must be annotated, and none in part. Unconnected
# inputs and the tree's dummy loads drive nothing and are allowed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable annotation report: $annotation"
}
if {$partial > 0} {
  error "$partial drivers are partly annotated\n$annotation"
}
set names [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $names] != 2 * $unannotated} {
  error "listed [expr {[llength $names] / 2}] of $unannotated unannotated drivers"
}
set missing {}
foreach {line name} $names {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# CONSTRAINTS
# Port delays count from the mean clock arrival at the top's own registers,
# as in sign-off, where each partition is a macro. Read flat, the SDC would
# average over the partitions' flops as well, so their pins are kept out of
# all_registers while it is read.
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    set owner [lindex [split [get_full_name $object] /] 0]
    if {$owner ni $::partition_names} {
      lappend found $object
    }
  }
  return $found
}
read_sdc $::env(TOP_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set_propagated_clock [all_clocks]
