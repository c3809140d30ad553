source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# DATA
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [get_ports data_in]
set_input_delay {*}$outside -min 1.0 [get_ports data_in]
set_output_delay {*}$outside -max 3.0 [get_ports data_out]
set_output_delay {*}$outside -min 0.5 [get_ports data_out]

# RESET
# Pin timing: this budget counts from the clock at the port and is written as it is.
set_input_delay -clock clk -max 2.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.2 [get_ports rst_n]
