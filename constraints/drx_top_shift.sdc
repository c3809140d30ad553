source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the test muxes and the divided clocks' gates put clk_core on every clock root, and the link and bus clock
# ports carry nothing.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The SRAMs' input hold grows with their clock slew, so the tree that reaches them is held to 0.2 ns.
set_max_transition 0.2 -clock_path [get_clocks clk_core]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: test muxes on clk_core.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {clk_link clk_ahb}} { lappend data_inputs $port }
}
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link clk_ahb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# PORTS
set timed_inputs {}
foreach port $data_inputs {
  if {[get_full_name $port] ni {test_mode scan_en}} { lappend timed_inputs $port }
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 20.0 $timed_inputs
set_input_delay {*}$outside -min 0.0 $timed_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
