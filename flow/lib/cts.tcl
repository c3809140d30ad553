source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

read_db $out/place.odb
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# PORT BUFFERS
# Each data port meets one buffer of its own. The test mode is released for it, as in placement.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
set_placement_padding -global -left 1 -right 1
detailed_placement

# SRAM OUTPUTS
# The SRAMs' data outputs allow 64 fF, and their wires to the logic, 300 um and more, extracted at twice the
# estimate that repair sees. Each loaded output therefore drives a buffer beside its pin.
set count 0
foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] -buffer_name sram_output$count \
    -net_name sram_output$count
  incr count
}

# Port and SRAM buffers leave long wires behind them. Slew is repaired with a margin, since extraction read a
# flop's output 0.3 ns slower than the estimate.
estimate_parasitics -placement
repair_design -slew_margin 40
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most eight sinks.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none
detailed_placement

# REGISTERS ON TRUNK NETS
# The tree builder leaves a few registers on nets that drive other clock buffers. On rx_route_9 one such clk_h net
# ran 0.9 mm from its buffer to two mixer registers, which read 175 ps of clock slew at typical against 150. A
# register more than 300 um from its driver takes the output of the nearest buffer on the same net that drives
# fewer than 8 pins.
proc trunk_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach pin [sta::all_registers -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    if {$sink eq "" || $sink eq "NULL" || [[[$sink getInst] getMaster] isBlock]} continue
    set net [$sink getNet]
    set driver ""
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend buffers $inst
      }
    }
    if {$driver eq "" || ![llength $buffers]} continue
    lassign [[$driver getInst] getLocation] dx dy
    lassign [[$sink getInst] getLocation] sx sy
    if {abs($sx - $dx) + abs($sy - $dy) <= 300 * $dbu} continue
    set best ""
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] - 1 >= 8} continue
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $sx) + abs($by - $sy)}]
      if {$best eq "" || $distance < $best_distance} { set best $buffer; set best_distance $distance }
    }
    if {$best eq ""} {
      puts "trunk register [[$sink getInst] getName] on [$net getName]: every buffer there drives 8 pins, left"
      continue
    }
    $sink disconnect
    $sink connect [[$best findITerm X] getNet]
    puts "trunk register [[$sink getInst] getName]: from [$net getName] to [$best getName]"
    incr moved
  }
  puts "trunk registers: $moved moved"
}
trunk_registers

# CLOCK SLEW
# Long clock wires from the ports and the trunks take repeaters (flow/lib/clock_slew.tcl), ahead of the root delay,
# which then sees their delay. The placement estimate read rx_route_10's clk_q root pin at 0.49 ns where the
# routed extraction read 0.22, so the SDC's 0.2 ns on the estimate leaves margin.
source $::env(FLOW_DIR)/lib/clock_slew.tcl
clock_slew_repair 0.2

# ROOT DELAY
# Each tree is balanced on its own, but clocks that exchange data must also reach their registers together: the
# deeper clk_q tree came 0.64 ns after clk_core at the frame hand-off. Buffers go at the roots of the earlier
# clocks until their registers' mean arrival, slow corner, is within 50 ps of the latest clock's.
proc mean_clock_arrivals {clocks} {
  set sums {}
  set counts {}
  foreach clock $clocks {
    dict set sums $clock 0.0
    dict set counts $clock 0
  }
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} continue
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {$name ni $clocks} continue
      dict set sums $name [expr {[dict get $sums $name] + $arrival}]
      dict incr counts $name
    }
  }
  return [dict map {clock sum} $sums {expr {$sum / [dict get $counts $clock]}}]
}

if {[info exists related_clocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [mean_clock_arrivals $related_clocks]
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set count 0
  foreach clock $related_clocks {
    set box [[[ord::get_db_block] findBTerm $clock] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set step 0
    while {$target - [dict get $means $clock] > 0.05 && $step < 12} {
      insert_buffer -buffer_cell sg13g2_buf_8 -net $clock -location [list $x $y] -buffer_name clock_delay$count \
        -net_name clock_delay$count
      estimate_parasitics -placement
      set means [mean_clock_arrivals $related_clocks]
      incr count
      incr step
    }
  }
  puts "root delay: $count buffers, mean arrivals [dict map {clock mean} $means {format %.3f $mean}]"
  detailed_placement
}
# The root delay's buffers stand at the ports and drive the wires that the repeaters split, so this finds nothing
# unless they moved a pin over the limit.
clock_slew_repair 0.2 4 clock_root_repeater

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
# Repair only: the SRAMs' input hold read up to 0.18 ns worse after extraction than on estimated wires, so their
# clock pins get 0.2 ns more hold uncertainty.
set_clock_uncertainty -hold 0.25 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]
estimate_parasitics -placement
report_stage cts_built
report_clock_tree cts_built

# REPAIR
# Setup first at the slow corner, then hold at the fast one with a margin that routing may take back.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.08 -allow_setup_violations
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
global_connect
write_db $out/cts.odb
