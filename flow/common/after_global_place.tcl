source $::env(ADIGE_ROOT)/flow/common/checks.tcl
check_macros
check_constrained
