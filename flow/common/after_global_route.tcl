# SLEW AFTER HOLD REPAIR
# Hold repair puts delay cells at the driver of nets that fan out to the
# banks' data pins, 90 um apart, and a delay cell does not drive them within
# the pins' slew limit. The design is repaired again with margin, hold is
# repaired on the new buffers, and both are routed before the guides are saved.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
