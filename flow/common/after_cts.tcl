source $::env(ADIGE_ROOT)/flow/common/checks.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port delays follow the registers' mean clock arrival, which exists only
# now. SDC_FILE is unset in this stage, so the path is built from the design.
set ::clock_tree_built 1
read_sdc $::env(ADIGE_ROOT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_timing_helper
repair_design -slew_margin 20 -cap_margin 20
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# CHECKS
check_placement -verbose
global_connect
check_supplies
