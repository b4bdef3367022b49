set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(SIGNOFF_MODE), slow corner, placement parasitics"
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
