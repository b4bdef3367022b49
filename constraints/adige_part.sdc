# MODE
# signoff sets SIGNOFF_MODE. The flow sets ADIGE_MODE to "flow", which times the
# func periods with scan_en, test_mode and bist_en left free, so that placement
# and repair also see the shift and BIST paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ADIGE_MODE)]} {
  set sdc_mode $::env(ADIGE_MODE)
} else {
  set sdc_mode func
}
set clk_periods {func 10.0 bist 10.0 capture 20.0 shift 40.0 flow 10.0}
if {![dict exists $clk_periods $sdc_mode]} {
  error "adige_part.sdc: unknown mode '$sdc_mode'"
}

# CLOCK
set clk_period [dict get $clk_periods $sdc_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CASE ANALYSIS
switch $sdc_mode {
  func {
    # Functional mode: no shift, no test mode, macros on their functional port
    set_case_analysis 0 [get_ports {scan_en test_mode bist_en}]
  }
  bist {
    # BIST mode: March C- on the macros' BIST port, scan off
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    # BIST mode: the enable that the top's TAP holds for the whole test
    set_case_analysis 1 [get_ports bist_en]
  }
  shift {
    # Scan shift: chains shift, and test mode holds the macro enables off
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
  capture {
    # Scan capture: functional paths into the scan flops under test mode
    set_case_analysis 0 [get_ports scan_en]
    # Scan capture: test mode holds the macro enables off
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
# Every pin is met by a repeater of the top within about 100 um of route
# (18 fF of Metal3 and a buffer input), so 20 fF stands for its load.
# Views for the top are written with ::adige_view set, to keep the driver
# out of the model's arcs.
set data_inputs [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
if {![info exists ::adige_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# PORT BUDGETS
# Every port is registered inside the partition, so the partition needs well
# under 1 ns at a port. Outside, a top flop (0.5 ns clock to output at the slow
# corner) drives a repeated route (0.22 ns per 300 um) across up to 0.8 ns of
# skew between the levels. A far partition's pins are about 1.8 mm of channel
# from the merge, 2.6 ns with the 5% derate. The longest route is the near
# pair's result path down the west strip and along the central channel, about
# 4 mm and 4.4 ns. The top gets 60% of the period outside each pin (6.0 ns at
# 10 ns), which leaves the partition 3.7 ns after the setup uncertainty.
# The minimum delays are zero, so the partition closes its own hold at every
# pin without counting on the top's route.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.60 * $clk_period}]

set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

set register_outputs [get_ports {ev_in_credit ev_in_idle res_out_valid res_out_corner time_fill_busy bist_done bist_fail*}]
set_output_delay {*}$outside -max $budget $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# SCAN CHAIN ENDS
# scan_out comes from a lockup latch that opens on the falling edge, so its
# data leaves half a period late. The top flop after it keeps 25% of the
# period (10 ns in shift).
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
