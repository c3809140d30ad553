# Repair of the shift mode on the routed top, after the functional repairs (flow/lib/eco.tcl at slow, then
# flow/lib/eco_hold.tcl at fast), timed with the sign-off extraction. The two modes' constraints cannot share one session.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

read_db $out/eco_hold.odb

# NET NAMES
# A net that shares its name with an instance reads back from SPEF as that instance's pins, so it would go
# unannotated (the clock root's leaf nets of top_route_12). Such a net takes a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] eq "NULL"} continue
  if {![$net rename ${name}_net]} { error "net $name cannot be renamed" }
  incr renamed
}
puts "nets renamed apart from instances: $renamed"

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/drx_top_shift.sdc
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

extract_corners eco_shift_before
report_stage eco_shift_before

eco_open

# TEST CLOCK TAPS
# In shift the test muxes put the clk_core root on every clock tree. The taps were sized at the tree stage on
# estimated wires; on top_route_6 the sign-off extraction then brought the bus registers in at 3.65 ns against a
# mean of 5.44 ns over the top's registers, which failed the port skew, the bus-to-registers hold and the read data
# ports' output hold. Each tree whose registers arrive more than 0.15 ns before the mean over all of the top's
# registers takes delay cells at its test input until its mean meets it.

# The registers and macros that a test mux clocks, through the tree's buffers, inverters, delay cells and gates
proc clock_sinks {pin} {
  set sinks {}
  set nets [list [[sta::sta_to_db_pin $pin] getNet]]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_antenna* $master]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set all {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match u_rx* [get_full_name $pin]]} continue
  lappend all [get_full_name $pin]
}
set mean [mean_arrival $all]
puts [format "shift: mean clock arrival %.3f ns over %d registers of the top" $mean [llength $all]]

set delay_cells {{0.6 sg13g2_dlygate4sd3_1} {0.3 sg13g2_dlygate4sd2_1} {0.2 sg13g2_dlygate4sd1_1} {0.0 sg13g2_buf_2}}
set taps 0
foreach clock {clk_h clk_q clk_link clk_ahb} {
  set output [get_pins [expr {$clock in {clk_h clk_q} ? "u_clock_gen/u_${clock}_gate/u_cell/GCLK" : "u_clock_gen/u_${clock}_mux/u_cell/X"}]]
  set input [get_pins [expr {$clock in {clk_h clk_q} ? "u_clock_gen/u_${clock}_gate/u_cell/CLK" : "u_clock_gen/u_${clock}_mux/u_cell/A1"}]]
  set sinks [clock_sinks $output]
  if {[llength $sinks] == 0} { error "no registers below the $clock test mux" }
  set gap [expr {$mean - [mean_arrival $sinks]}]
  set target [expr {[get_property $output arrival_max_rise] + $gap}]
  set step 0
  while {$target - [get_property $output arrival_max_rise] > 0.15 && $step < 16} {
    set want [expr {$target - [get_property $output arrival_max_rise]}]
    foreach entry $delay_cells {
      lassign $entry delay cell
      if {$want > $delay} break
    }
    set box [[sta::sta_to_db_pin $input] getBBox]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $input]] -load_pins [list $input] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name shift_tap$taps -net_name shift_tap$taps
    incr taps
    incr step
  }
  puts [format "shift: %s tree, %d registers, mean %.3f ns before, %d delay cells, now %.3f ns" $clock \
    [llength $sinks] [expr {$mean - $gap}] $step [mean_arrival $sinks]]
}

# HOLD
# The scan paths and the paths between the trees, in shift, keeping setup
repair_timing -hold -hold_margin 0.03

eco_close eco_shift {}
write_db $out/eco_shift.odb
