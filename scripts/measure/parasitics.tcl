set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]

# PARASITICS
# A routed database is extracted with the platform's rules, which are
# nominal only. Before routing the wires are estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(MEASURE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
}

# NETLIST
# Written from the same database as the parasitics, so that every name in
# the SPEF is found in the netlist. It comes last, because make takes it as
# the sign that both files are complete.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(MEASURE_NETLIST)

puts "PARASITICS [expr {$routed ? {extracted} : {estimated from placement}}] [$block getName]"
