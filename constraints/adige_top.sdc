# MODE
# signoff sets SIGNOFF_MODE. The flow sets ADIGE_MODE to "flow", which times the
# func periods with scan_en, the test mode and the BIST enables left free, so
# that placement and repair also see the shift and BIST paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(ADIGE_MODE)]} {
  set sdc_mode $::env(ADIGE_MODE)
} else {
  set sdc_mode func
}
set clk_periods {func 10.0 bist 10.0 capture 20.0 shift 40.0 flow 10.0}
set reg_clk_periods {func 40.0 bist 40.0 capture 20.0 shift 40.0 flow 40.0}
if {![dict exists $clk_periods $sdc_mode]} {
  error "adige_top.sdc: unknown mode '$sdc_mode'"
}
set tester [expr {$sdc_mode in {shift capture}}]

# CLOCKS
set clk_period [dict get $clk_periods $sdc_mode]
set reg_clk_period [dict get $reg_clk_periods $sdc_mode]
set tck_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck -period $tck_period [get_ports tck]
foreach {clock period} [list clk $clk_period reg_clk $reg_clk_period tck $tck_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# CASE ANALYSIS
# The test mode is the TAP's SCAN_SEL register, found from the partitions'
# test_mode pins back through any buffers. The BIST enables are taken where
# they enter the partitions and the segment macros.
set test_mode [get_pins u_part0/test_mode]
while {1} {
  set test_mode [get_pins -of_objects [get_nets -of_objects $test_mode] -filter "direction == output"]
  set driver [get_cells -of_objects $test_mode]
  if {![get_property [get_lib_cells -of_objects $driver] is_buffer]} break
  set test_mode [get_pins -of_objects $driver -filter "direction == input"]
}
set bist_enables [concat [get_pins {u_part*/bist_en}] [get_pins -hierarchical {*u_macro/A_BIST_EN}]]
switch $sdc_mode {
  func {
    # Functional mode: no shift, no test mode, macros on their functional port
    set_case_analysis 0 [concat [get_ports scan_en] $test_mode $bist_enables]
  }
  bist {
    # BIST mode: scan off and no test mode while March C- runs
    set_case_analysis 0 [concat [get_ports scan_en] $test_mode]
    # BIST mode: every macro on its BIST port for the whole test
    set_case_analysis 1 $bist_enables
  }
  shift {
    # Scan shift: chains shift, and the test mode bypasses the reset synchronisers
    set_case_analysis 1 [concat [get_ports scan_en] $test_mode]
  }
  capture {
    # Scan capture: functional paths into the scan flops
    set_case_analysis 0 [get_ports scan_en]
    # Scan capture: the test mode bypasses the reset synchronisers
    set_case_analysis 1 $test_mode
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# Liberty's fanout limit of 8, set here so that the flow's repair keeps to it
set_max_fanout 8 [current_design]
set_load 0.010 [get_ports {ev_in_ready reg_ack reg_rdata*}]
set_load 0.020 [get_ports {ev_out_* seg_out_* tdo scan_out*}]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]
set tck_outside [at_mean_arrival tck]

# EVENT INPUT (clk)
set delay [expr {$tester ? 0.4 * $clk_period : 4.5}]
set_input_delay {*}$clk_outside -max $delay [get_ports {ev_in_valid ev_in_data*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {ev_in_valid ev_in_data*}]
set_output_delay {*}$clk_outside -max $delay [get_ports ev_in_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports ev_in_ready]

# EVENT AND SEGMENT OUTPUTS (clk)
set delay [expr {$tester ? 0.4 * $clk_period : 5.0}]
set_input_delay {*}$clk_outside -max $delay [get_ports {ev_out_ready seg_out_ready}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {ev_out_ready seg_out_ready}]
set_output_delay {*}$clk_outside -max $delay [get_ports {ev_out_valid ev_out_data* seg_out_valid seg_out_data*}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {ev_out_valid ev_out_data* seg_out_valid seg_out_data*}]

# SCAN PINS (clk)
set delay [expr {0.4 * $clk_period}]
set_input_delay {*}$clk_outside -max $delay [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_outside -max $delay [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0.0 [get_ports scan_out*]

# REGISTER PORT (reg_clk)
set delay [expr {$tester ? 0.4 * $reg_clk_period : 18.0}]
set_input_delay {*}$reg_clk_outside -max $delay [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_clk_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_clk_outside -max $delay [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_clk_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# TAP (tck)
# tdo leaves a flop on the falling edge, so it has half a period less.
set delay [expr {0.4 * $tck_period}]
set_input_delay {*}$tck_outside -max $delay [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $delay [get_ports tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tdo]

# RESETS
# Each reset is asserted asynchronously and released through a synchroniser.
# On the tester it is a pin like the others, 40% of its clock's period.
set resets [list rst_n clk_outside $clk_period reg_rst_n reg_clk_outside $reg_clk_period trst_n tck_outside $tck_period]
foreach {port outside period} $resets {
  set delay [expr {$tester ? 0.4 * $period : ($port eq "reg_rst_n" ? 18.0 : 0.0)}]
  set_input_delay {*}[set $outside] -max $delay [get_ports $port]
  set_input_delay {*}[set $outside] -min 0.0 [get_ports $port]
}
if {!$tester} {
  # Asynchronous reset assertion: bounded by its clock's period, no hold check,
  # because the synchroniser releases it
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  # Asynchronous reset assertion of the register port, as rst_n
  set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
  set_false_path -hold -from [get_ports reg_rst_n]
  # TAP reset: it acts on the TAP directly both ways, and the tester releases
  # it clear of tck edges, so only its arrival is bounded
  set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
  set_false_path -hold -from [get_ports trst_n]
}

# CLOCK CROSSINGS
# Every crossing goes through a two-flop synchroniser or the register port's
# four-phase handshake. Each is bounded by the faster clock's period and has
# no hold check.
if {!$tester} {
  # Register handshake into the core
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # Register acknowledge and read data back to the port
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
}
if {!$tester && $sdc_mode ne "flow"} {
  # Register handshake into the core: the synchroniser and the held data need no hold check
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  # Register acknowledge and read data: as the handshake into the core
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
# In shift and capture the tester drives clk and reg_clk in phase and both
# directions keep their hold checks, so the flow keeps them too and repairs
# hold across the handshake on the balanced trees (after_cts.tcl of the top).
# BIST_SEL into the core
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# BIST status captured by the TAP
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
if {$sdc_mode eq "flow"} {
  # The free test mode reaches the register port's reset bypass
  set_max_delay $reg_clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks reg_clk]
}
