source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

read_db $out/place.odb
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# SCAN OUTPUT NETS
# A partition's chain output keeps the net that drove the top port in the RTL, and its name. Renamed, since a
# written netlist would join it to that port, which the last top flop of the chain now drives.
foreach net [$block getNets] {
  if {[regexp {^scan_out\[([0-9])\]$} [$net getName]] && [llength [$net getBTerms]] == 0} {
    $net rename partition_scan_out[string index [$net getName] 9]
  }
}

# PORT BUFFERS
# Each data port meets one buffer of its own. The test mode is released for it, as in placement.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
set_placement_padding -global -left 1 -right 1
detailed_placement

# SRAM OUTPUTS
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
estimate_parasitics -placement
repair_design -slew_margin 40
detailed_placement

# CLOCK GATE CLONES
# The tracker's and the partial-sum adder's gates each clock registers spread over much of the band and the
# pocket, and the tree under such a gate spans the die, which the tree builder then matches by delaying every other
# branch (18 levels of buffers in one run). Each gate is copied for every cluster of its registers and placed at
# the cluster, so that the trees under the gates stay local.
proc cluster_points {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $best_distance} { set best $k; set best_distance $distance }
        incr k
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    foreach group $members {
      if {[llength $group] == 0} { lappend centres {Inf Inf}; continue }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group { set sum_x [expr {$sum_x + [lindex $point 0]}]; set sum_y [expr {$sum_y + [lindex $point 1]}] }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group] > 0} { lappend groups [list $centre $group] }
  }
  return $groups
}

proc cluster_radius {groups} {
  set radius 0.0
  foreach group $groups {
    lassign [lindex $group 0] cx cy
    foreach point [lindex $group 1] {
      set radius [expr {max($radius, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
  }
  return $radius
}

set gate_radius 200.0
set gate_sinks 128
set gates [lsearch -all -inline -glob -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] sg13g2_slgcp*]
set clones 0
foreach entry $gates {
  set gate [lindex $entry 0]
  set gclk [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
  }
  set count [expr {max(1, int(ceil([llength $points] / double($gate_sinks))))}]
  set groups [cluster_points $points $count]
  while {[cluster_radius $groups] > $gate_radius && $count * 24 < [llength $points]} {
    set count [expr {$count + max(1, $count / 4)}]
    set groups [cluster_points $points $count]
  }
  if {[llength $groups] < 2} continue
  set index 0
  foreach group $groups {
    lassign [lindex $group 0] cx cy
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gclk getName]_$index"]
      foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$copy findITerm GCLK] connect $net
      foreach point [lindex $group 1] {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    # A centre can fall on an SRAM, so each gate goes beside the register nearest the centre.
    set nearest [lindex [lsort -real -index 0 [lmap point [lindex $group 1] {
      list [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}] [lindex $point 0] [lindex $point 1]
    }]] 0]
    $copy setLocation [ord::microns_to_dbu [lindex $nearest 1]] [ord::microns_to_dbu [lindex $nearest 2]]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts [format "clock gate %s: %d registers in %d clusters, radius %.0f um" [$gate getName] [llength $points] \
    [llength $groups] [cluster_radius $groups]]
}
puts "clock gate clones: $clones"
global_connect
estimate_parasitics -placement
repair_design -slew_margin 40
detailed_placement

# CLOCK ROOT
# The clock generator stays on the port's own net, ahead of the clk_core tree, so that the divided trees start one
# clock-to-output after the port. A trunk buffer beside the port takes every other
# clk_core sink.
source $::env(FLOW_DIR)/drx_top/root_cells.tcl
set port_net [[$block findBTerm clk_core] getNet]
set trunk_loads {}
foreach iterm [$port_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[port_cell $name]} continue
  lappend trunk_loads [get_pins "$name/[[$iterm getMTerm] getName]"]
}
set root_box [[$block findBTerm clk_core] getBBox]
set root_x [ord::dbu_to_microns [$root_box xMin]]
set root_y [expr {[ord::dbu_to_microns [$root_box yMin]] - 40}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$port_net getName] -load_pins $trunk_loads \
  -location [list $root_x $root_y] -buffer_name clk_core_trunk -net_name clk_core_tree
puts "clock root: [llength $trunk_loads] clk_core sinks behind the trunk, [expr {[llength [$port_net getITerms]] - 1}] on the port"

# PARTITION CLOCK FEEDS
# The partitions' clock pins leave the trees before they are built, since the tree builder would hold them back to
# the latency of the deepest gated branch. Each gets a buffer chain of its own from its clock's root afterwards:
# clk_core from the port, the divided clocks from their muxes.
set feeds {}
foreach k {0 1 2 3} {
  foreach clock {clk_core clk_h clk_q} {
    set iterm [[$block findInst u_rx$k] findITerm $clock]
    set root [expr {$clock eq "clk_core" ? $port_net : [$iterm getNet]}]
    lappend feeds [list $k $clock $root]
    $iterm disconnect
  }
}

# CLOCK TREES
# The port's net is left as it is, so that nothing delays the clock generator to match the trunk. The partitions'
# port budgets count from their clock pins, so the trees end at those pins and leave out the partitions' own insertion.
set_cts_config -skip_nets [list [$port_net getName]]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -obstruction_aware \
  -repair_clock_nets -apply_ndr none -no_insertion_delay

# The tree builder knows the die's bounding box only, and puts some buffers and clock gates over the partitions,
# the SRAMs and the notch. Each is moved just outside the blockage that holds it, on the nearest free side.
set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
proc blocked {x y} {
  foreach box $::blockages {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $box }
  }
  return ""
}
set die [$block getDieArea]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set box [blocked $x $y]
  if {$box eq ""} continue
  set margin [ord::microns_to_dbu 2]
  set best ""
  foreach candidate [list [list [expr {[$box xMin] - [[$inst getMaster] getWidth] - $margin}] $y] \
      [list [expr {[$box xMax] + $margin}] $y] [list $x [expr {[$box yMin] - [[$inst getMaster] getHeight] - $margin}]] \
      [list $x [expr {[$box yMax] + $margin}]]] {
    lassign $candidate cx cy
    if {$cx < [$die xMin] || $cy < [$die yMin] || $cx > [$die xMax] || $cy > [$die yMax] || [blocked $cx $cy] ne ""} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
  }
  if {$best eq ""} { error "no free side for [$inst getName]" }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr moved
}
puts "clock tree: $moved cells moved off blockages"
detailed_placement

# The chains run from the clock generator along the pocket's top, down its west or east side past the covariance
# SRAMs, and under the partitions to their clock pins, a buffer every 150 um.
proc path_points {points step} {
  set samples {}
  set carry 0.0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} break
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set along [expr {$step - $carry}]
    while {$along <= $length} {
      set fraction [expr {$along / $length}]
      lappend samples [list [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}]]
      set along [expr {$along + $step}]
    }
    set carry [expr {$length - ($along - $step)}]
  }
  return $samples
}

set feed_y [expr {[ord::dbu_to_microns [[[$block findInst u_rx0] getBBox] yMin]] - 12}]
set feed_top [expr {$root_y - 12}]
set feed_count 0
foreach feed $feeds {
  lassign $feed k clock root
  set iterm [[$block findInst u_rx$k] findITerm $clock]
  $iterm connect $root
  set box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side_x [expr {$k < 2 ? [ord::dbu_to_microns [[[$block findInst u_rx1] getBBox] xMax]] + 48
                             : [ord::dbu_to_microns [[[$block findInst u_rx2] getBBox] xMin]] - 48}]
  set pin [get_pins u_rx$k/$clock]
  foreach point [path_points [list $root_x $feed_top $side_x $feed_top $side_x $feed_y $pin_x $feed_y] 150.0] {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location $point -buffer_name clock_feed$feed_count -net_name clock_feed$feed_count
    incr feed_count
  }
}
puts "partition clock feeds: $feed_count buffers"
detailed_placement

# SRAM CLOCK PINS
# The tree builder hangs the SRAMs on upper tree nets, one of them 900 um from its driver, which breaks the clock
# slew limit at the pin. An SRAM clock pin far from its driver gets a buffer chain of its own, ending beside it.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    set box [$driver getBBox]
    set driver_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set driver_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set box [$iterm getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {[$box yMin] > ([$outline yMin] + [$outline yMax]) / 2 ? [$outline yMax] + [ord::microns_to_dbu 6]
                                                                                         : [$outline yMin] - [ord::microns_to_dbu 6]}]]
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) < 120.0} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set points [path_points [list $driver_x $driver_y $pin_x $driver_y $pin_x $pin_y] 150.0]
    foreach point [concat $points [list [list $pin_x $pin_y]]] {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
        -location $point -buffer_name sram_clock$sram_buffers -net_name sram_clock$sram_buffers
      incr sram_buffers
    }
  }
}
puts "SRAM clock pins: $sram_buffers buffers"
detailed_placement

# PARTITION CLOCK PINS
# Each partition times its ports from equal arrivals at its three clock pins. Buffers on the leaf nets of the earlier
# pins bring every partition clock pin to the latest arrival among them, at the slow corner.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]

proc partition_clock_pins {} {
  set pins {}
  foreach k {0 1 2 3} {
    foreach clock {clk_core clk_h clk_q} { lappend pins u_rx$k/$clock }
  }
  return $pins
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc report_partition_pins {} {
  foreach name [partition_clock_pins] {
    puts [format "%-16s arrival %6.3f ns" $name [pin_arrival $name]]
  }
}

estimate_parasitics -placement
report_partition_pins
set target 0.0
foreach name [partition_clock_pins] { set target [expr {max($target, [pin_arrival $name])}] }
set added 0
foreach name [partition_clock_pins] {
  set step 0
  while {$target - [pin_arrival $name] > 0.06 && $step < 24} {
    set gap [expr {$target - [pin_arrival $name]}]
    set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMin] - 10000}]]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list $x $y] -buffer_name clock_balance$added -net_name clock_balance$added
    estimate_parasitics -placement
    incr added
    incr step
  }
}
puts "partition clock pins: $added balance cells, target $target ns"

# RESET CONTROLLER CLOCK
# The core reset register drives every register of the core, whose clocks arrive 3.3 to 4.9 ns after the port,
# and removal there wants the release no earlier. Its registers take a delay on their clock of their own, up to the
# earliest partition clock pin less 1.6 ns, since the stop request from them into the clock generator at the root
# passes the core reset's buffer tree and must fit in what is left of the clk_core period.
set reset_groups {}
foreach inst [$block getInsts] {
  if {![root_cell [$inst getName]] || [port_cell [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  dict lappend reset_groups [[$clock_pin getNet] getName] [get_pins "[$inst getName]/CLK"]
}
set earliest Inf
foreach name [partition_clock_pins] { set earliest [expr {min($earliest, [pin_arrival $name])}] }
set reset_target [expr {$earliest - 1.6}]
set reset_delays 0
set reset_x [ord::dbu_to_microns [[[$block findBTerm clk_core] getBBox] xMin]]
dict for {net_name pins} $reset_groups {
  set step 0
  while {[get_property [lindex $pins 0] arrival_max_rise] < $reset_target - 0.06 && $step < 24} {
    set gap [expr {$reset_target - [get_property [lindex $pins 0] arrival_max_rise]}]
    set cell [expr {$gap > 0.8 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] -load_pins $pins \
      -location [list $reset_x $root_y] -buffer_name reset_clock$reset_delays -net_name reset_clock$reset_delays
    estimate_parasitics -placement
    incr reset_delays
    incr step
  }
  puts [format "reset controller clock: %d registers at %.3f ns against %.3f ns" [llength $pins] \
    [get_property [lindex $pins 0] arrival_max_rise] $reset_target]
}
puts "reset controller clock: $reset_delays delay cells"
detailed_placement
estimate_parasitics -placement
report_partition_pins

# PORT BUDGETS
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
# The packed root cells stand three sites apart, too close for a larger size, so from here on the legalizer may
# move them by a few sites. Setup is repaired first at the slow corner, then hold at the fast one with a margin that
# routing may take back.
foreach inst [$block getInsts] {
  if {[root_cell [$inst getName]]} { $inst setPlacementStatus PLACED }
}
repair_timing -setup -setup_margin 0.05
# Hold repair keeps setup: allowed to break it, repair delayed the core reset on its branch back into the clock
# generator at the root as well (-3.9 ns there).
repair_timing -hold -hold_margin 0.08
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
report_stage cts
report_clock_tree cts
report_partition_pins
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
global_connect
write_db $out/cts.odb
