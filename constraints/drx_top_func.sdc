source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 6.0 [get_ports clk_core]
# The divided clocks start at clock gates on clk_core: the clock generator's two for the top's registers and three
# at each partition's pins. A gate passes one clk_core pulse, high for half a clk_core period, at every second
# (clk_h) or fourth (clk_q) edge; the divider state runs so that every rising edge of clk_q is also one of clk_h.
create_generated_clock -name clk_h -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins {u_clock_gen/u_clk_h_gate/u_cell/GCLK u_rx0_h_gate/u_cell/GCLK u_rx1_h_gate/u_cell/GCLK u_rx2_h_gate/u_cell/GCLK u_rx3_h_gate/u_cell/GCLK}]
create_generated_clock -name clk_q -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins {u_clock_gen/u_clk_q_gate/u_cell/GCLK u_rx0_q_gate/u_cell/GCLK u_rx1_q_gate/u_cell/GCLK u_rx2_q_gate/u_cell/GCLK u_rx3_q_gate/u_cell/GCLK}]
create_clock -name clk_link -period 16.0 [get_ports clk_link]
create_clock -name clk_ahb -period 20.0 [get_ports clk_ahb]

set_clock_uncertainty -setup 0.18 [get_clocks clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_h]
set_clock_uncertainty -setup 0.72 [get_clocks clk_q]
set_clock_uncertainty -setup 0.48 [get_clocks clk_link]
set_clock_uncertainty -setup 0.60 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAMs' input hold grows with their clock slew, so the trees that reach them are held to 0.2 ns.
set_max_transition 0.2 -clock_path [get_clocks {clk_h clk_q clk_link}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the test muxes pass the link and bus clocks, and the divided clocks' gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_core clk_link clk_ahb}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ADC AND SYNC
# Pin timing: the budgets count from the clock at the block's port.
set_input_delay -clock clk_core -max 2.4 [get_ports {adc*_data[*] adc*_frame}]
set_input_delay -clock clk_core -min 0.6 [get_ports {adc*_data[*] adc*_frame}]
set_input_delay -clock clk_core -max 3.0 [get_ports sync_in]
set_input_delay -clock clk_core -min 0.5 [get_ports sync_in]

# LINK
set_input_delay -clock clk_link -max 7.2 [get_ports link_ready]
set_input_delay -clock clk_link -min 0.0 [get_ports link_ready]
set_output_delay -clock clk_link -max 7.2 [get_ports {link_data[*] link_valid}]
set_output_delay -clock clk_link -min 0.0 [get_ports {link_data[*] link_valid}]

# AHB
set_input_delay -clock clk_ahb -max 11.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -clock clk_ahb -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay -clock clk_ahb -max 11.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay -clock clk_ahb -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# SCAN
# Unlike the interfaces above, the scan budget counts from the mean clock arrival at the registers.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
# In the functional mode a scan output shows the functional state of its chain's last flop, which may be on any
# clock and which nothing outside reads. The shift mode times these ports.
set_false_path -to [get_ports {scan_out[*]}]
# A scan input drives only the scan data pin of its chain's first flop, inside a partition. In the functional mode
# scan_en is 0 by the case analysis above, so every scan flop takes its functional input and no scan input value is
# ever stored; the partition's timing view cannot show that selection, so the path is cut here. The shift mode times
# these ports.
set_false_path -from [get_ports {scan_in[*]}]

# RESETS
# rst_core_n enters through a two-register synchronizer on clk_core, so only a bound of one period is needed.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_core_n]
# No asynchronous path: both edges of rst_core_n enter the first stage of that synchronizer, which has no asynchronous
# clear, and its second stage resolves a value caught in the hold window, so hold is not timed. The core is cleared at
# the sixth clk_core edge after the fall.
set_false_path -hold -from [get_ports rst_core_n]
# rst_link_n clears the link reset synchronizer asynchronously; its release is retimed on clk_link.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports rst_link_n]
# Asynchronous assertion: the release is synchronized in the receiving domain.
set_false_path -hold -from [get_ports rst_link_n]
# rst_ahb_n clears the bus reset synchronizer asynchronously; its release is retimed on clk_ahb.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_ahb_n]
# Asynchronous assertion: the release is synchronized in the receiving domain.
set_false_path -hold -from [get_ports rst_ahb_n]

# CROSSINGS
# Queue: Gray pointers and the flush handshake pass through two-register synchronizers, so the bound is one
# clk_h period, which keeps the pointer bits within one code of each other.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_h] -to [get_clocks clk_link]
# Synchronized crossing: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks clk_link]
# Queue: read pointer and flush acknowledge back through two-register synchronizers, bounded as above.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_h]
# Synchronized crossing: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_h]
# Bus bridge: the request is synchronized into clk_q and the address and data stay still while it is pending, so
# one clk_ahb period bounds them.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_q]
# Synchronized crossing: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_q]
# Bus bridge: the acknowledge is synchronized into clk_ahb and the read data stays still until the request falls.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_ahb]
# Synchronized crossing: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_ahb]
# Core state for the bus passes through a synchronizer on clk_ahb.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
# Synchronized crossing: hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
