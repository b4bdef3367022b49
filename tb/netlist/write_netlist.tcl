# Cells without signal pins (fill, decap) are left out, as the flow does for 6_final.v.
read_db $::env(NETLIST_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
