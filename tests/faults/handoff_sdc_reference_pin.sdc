# The case's constraints as write_sdc gives them, before the reference pins are resolved. The file loads alone and
# times every port as the case SDC does, but still names the register pin u_first/CLK.
###############################################################################
# Created by write_sdc
###############################################################################
current_design handoff_sdc_case
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2000 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 1.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_in}]
set_input_delay 4.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_in}]
set_input_delay 0.2000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rst_n}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rst_n}]
set_output_delay 0.5000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_out}]
set_output_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {data_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {data_out}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_timing_derate -cell_delay -early 0.9500
set_timing_derate -cell_delay -late 1.0500
###############################################################################
# Design Rules
###############################################################################
