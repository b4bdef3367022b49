source $::env(ADIGE_ROOT)/flow/common/checks.tcl

# SETUP REPAIR
# Setup is repaired once on the placed design, so that its slack is a fair
# measure before the tree is built. The stage's own pre-legalisation hook runs
# again for the cells that repair adds.
estimate_parasitics -placement
repair_timing_helper -setup
source_step_tcl PRE DETAIL_PLACE
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
report_worst_slack -max

# CHECKS
check_macros
check_placement -verbose

# Buffers from repair come without supply connections.
global_connect
check_supplies
