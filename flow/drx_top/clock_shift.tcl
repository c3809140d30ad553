source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

read_db $out/clock.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/drx_top_shift.sdc
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
estimate_parasitics -placement
source $out/clock_taps.tcl

# TEST CLOCK TAPS
# In shift the test muxes put the root on every clock. Their clock inputs take delay cells so that each tree's
# sinks arrive as late as in the functional mode: the divided trees miss the dividers' clock-to-output, and the
# link and bus trees their ports' own short branches.
set balance_cells 0
proc add_delay {pins gap name} {
  set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd3_1" : ($gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
  set box [[sta::sta_to_db_pin [lindex $pins 0]] getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
    -location [list $x [expr {$y - 4}]] -buffer_name $name$::balance_cells -net_name $name$::balance_cells
  incr ::balance_cells
  estimate_parasitics -placement
}

# The link and bus muxes stand 1.4 and 1.8 mm from the clock root. Their test inputs take a buffer of their own
# beside the root's driver, so that the root net, which also clocks the dividers, keeps no long branch and its
# slew stays that of the root alone.
foreach clock {clk_link clk_ahb} {
  set input [get_pins u_clock_gen/u_${clock}_mux/u_cell/A1]
  set net_name [get_full_name [get_nets -of_objects $input]]
  lassign [[[[$block findNet $net_name] getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net_name -load_pins [list $input] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 8}]] \
    -buffer_name test_clock_root_$clock -net_name test_clock_root_$clock
  estimate_parasitics -placement
}

# CLOCK SLEW
# Those test inputs' wires, which only the shift mode clocks, take repeaters as the functional trees did
# (flow/lib/clock_slew.tcl), ahead of the taps, which then count their delay: on top_route_26 the link mux's first
# delay cell read 0.58 ns of clock slew at slow against the SDC's 0.2.
source $::env(FLOW_DIR)/lib/clock_slew.tcl
clock_slew_repair 0.17 6 test_clock_repeater

foreach clock {clk_h clk_q clk_link clk_ahb} {
  set target [expr {$common - [dict get $tap_depth $clock]}]
  set output [get_pins [expr {$clock in {clk_h clk_q} ? "u_clock_gen/u_${clock}_gate/u_cell/GCLK" : "u_clock_gen/u_${clock}_mux/u_cell/X"}]]
  set input [get_pins [expr {$clock in {clk_h clk_q} ? "u_clock_gen/u_${clock}_gate/u_cell/CLK" : "u_clock_gen/u_${clock}_mux/u_cell/A1"}]]
  set step 0
  while {$target - [get_property $output arrival_max_rise] > 0.05 && $step < 24} {
    add_delay [list $input] [expr {$target - [get_property $output arrival_max_rise]}] test_clock
    incr step
  }
  puts [format "test clock tap %s: mux output at %.3f ns against %.3f ns" $clock [get_property $output arrival_max_rise] $target]
}
detailed_placement

# The taps' delay cells can leave a clock pin over the limit again.
clock_slew_repair 0.17 6 test_clock_repeater

# REPAIR
# Hold in shift, keeping setup, at the fast corner
set_clock_uncertainty -hold 0.25 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05
detailed_placement

# PARTITION ANTENNAS
# The partition's abstract carries no antenna areas, so the router and the antenna check cannot see the gates behind
# its inputs, nor the diffusion of its outputs. A diode goes beside each partition input and beside each gate that
# a partition output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_antenna$::diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
foreach k {0 1 2 3} {
  set partition [$block findInst u_rx$k]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      set outline [$partition getBBox]
      set y [expr {[$box yMin] > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + [ord::microns_to_dbu 4]
                                                                         : [$outline yMin] - [ord::microns_to_dbu 8]}]
      add_diode $net $x $y
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal] || [[[$sink getInst] getMaster] isBlock]} continue
      lassign [[$sink getInst] getLocation] sink_x sink_y
      add_diode $net $sink_x $sink_y
    }
  }
}
puts "partition antennas: $diodes diodes"
global_connect
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_stage cts_shift
report_clock_tree cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
global_connect
write_db $out/cts.odb
