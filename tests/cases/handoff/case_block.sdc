###############################################################################
# Created by write_sdc
###############################################################################
current_design case_block
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 6.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {q_reg_0/CLK}] [get_ports {d}]
set_output_delay 6.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {q_reg_0/CLK}] [get_ports {q[0]}]
set_output_delay 6.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {q_reg_0/CLK}] [get_ports {q[1]}]
