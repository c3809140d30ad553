source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
# A divided clock at the tree's first buffer, whose registers the port budgets count from
create_generated_clock -name clk_div -source [get_ports clk] -divide_by 2 [get_pins u_near_buffer/X]

# DATA
set outside [at_mean_arrival clk_div]
set_input_delay {*}$outside -max 4.0 [get_ports data_in]
set_input_delay {*}$outside -min 1.0 [get_ports data_in]
