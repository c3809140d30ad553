source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/repair.tcl

read_db $out/place.odb
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
# MAX_WIRE_LENGTH (um) bounds the wire that one driver takes in the design repairs.
set max_wire_length $::env(MAX_WIRE_LENGTH)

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
repair_design -slew_margin 40 -max_wire_length $max_wire_length
detailed_placement

# CLOCK GATE CLONES
# The tracker's column file gate clocks 1,024 registers spread along the band, and the tree under it alone was
# 2.3 ns deeper than the free branches of clk_q (top_cts_6). A gate whose registers lie more than 200 um from
# their centre is copied for every cluster of at least 24 of them and placed at the cluster, so that the tree
# builder balances small local trees under the gates against the free branches.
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
# The divided clocks' own gates, at the root and at the partitions' pins, are clock sources, not branch gates.
set gates [lmap entry $gates {
  if {[regexp {^(u_clock_gen/u_clk_[hq]_gate|u_rx[0-3]_(core|h|q)_gate)/} [[lindex $entry 0] getName]]} continue
  set entry
}]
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
repair_design -slew_margin 40 -max_wire_length $max_wire_length
detailed_placement

# CLOCK TREES
# The dividers, the divided clocks' gates, the test muxes' clock inputs and the partitions' clock gates leave the
# clock net before the trees are built. The tree builder then balances the top's registers, SRAMs and gated branches
# of each clock, and the partitions get feeds of their own, since the tree builder's own allowance for their
# insertion put the top's registers 2 ns after the partitions' (top_cts_5). The dividers, gates and test muxes
# return at the root afterwards, and the other clock root registers (the clock generator's and the core reset
# request's) with them.
set port_net [[$block findBTerm clk_core] getNet]
set root_pins {}
set root_registers {}
foreach iterm [$port_net getITerms] {
  set inst [[$iterm getInst] getName]
  if {[string match u_clock_gen/divider_* $inst] || [string match u_clock_gen/u_clk_*_mux/u_cell $inst]
      || [string match u_clock_gen/u_clk_*_gate/u_cell $inst]} {
    lappend root_pins $iterm
    $iterm disconnect
  } elseif {[clock_root_register $inst]} {
    lappend root_registers $iterm
    $iterm disconnect
  }
}
if {[llength $root_registers] != 14} { error "clock root: [llength $root_registers] registers besides the dividers, not 14" }
# A partition's three clock pins are driven by three like gates on clk_core (review case C1). They stand in the
# channel under their pins, and the three share one feed, so that the partition's clocks share it in flat timing.
set feeds {}
foreach k {0 1 2 3} {
  set gate_pins {}
  foreach tag {core h q} clock {clk_core clk_h clk_q} {
    set gate [$block findInst u_rx${k}_${tag}_gate/u_cell]
    if {$gate eq "NULL"} { error "no clock gate u_rx${k}_${tag}_gate/u_cell" }
    set iterm [$gate findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [$port_net getName]} {
      error "[$gate getName] is not on the clk_core net"
    }
    $iterm disconnect
    lappend gate_pins $iterm
    set box [[[$block findInst u_rx$k] findITerm $clock] getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {[[[$block findInst u_rx$k] getBBox] yMin] - [ord::microns_to_dbu 12]}]
    $gate setPlacementStatus PLACED
  }
  lappend feeds [list $k $gate_pins]
}
puts "clock root: [llength $root_pins] divider, gate and test mux pins, [llength $root_registers] root registers and\
  [expr {3 * [llength $feeds]}] partition clock gates held back"

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -repair_clock_nets -apply_ndr none

# Where the tree builder leaves more sinks on one clock net than the kit's fanout limit of 8 (a small net under
# a gate), the sinks are split into groups of eight by position, each behind a buffer.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm; continue }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] <= 8 || $driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins [lmap load $group {get_pins [lindex $load 2]}]
    lassign [lindex $group 0] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_split$split \
      -net_name clock_split$split
    incr split
  }
}
puts "clock nets over the fanout limit: $split buffers added"

# TREE BUFFERS TO THEIR LOADS
# The tree builder left many buffers far from what they drive: on top_route_6, 120 covariance registers hung on
# leaf buffers 600 to 740 um away, at the pocket's mouth, and took 1,979 ps of clock slew at typ; some clk_q and
# clk_h leaves stood over 1,000 um from their registers. Each tree buffer goes to the centre of its loads, the
# lowest first, so that each level follows the one below it. A tree's first buffer stays where it is when the
# clock comes from a test mux or a divided clock's gate at the root, the root or a port: those are the trunks.
# The tree builder's dummy loads follow their driver.
proc tree_buffer {inst} {
  expr {[regexp {^(clkbuf_|delaybuf_|clock_split)} [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]}
}
proc tree_height {inst} {
  if {[dict exists $::heights $inst]} { return [dict get $::heights $inst] }
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[tree_buffer [$iterm getInst]]} { set height [expr {max($height, 1 + [tree_height [$iterm getInst]])}] }
  }
  dict set ::heights $inst $height
  return $height
}
set heights {}
set tree {}
foreach inst [$block getInsts] {
  if {![tree_buffer $inst] || [[$inst findITerm X] getNet] eq "NULL"} continue
  set upper ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set upper [$iterm getInst] }
  }
  if {$upper eq "" || (![tree_buffer $upper] && ![string match *lgcp* [[$upper getMaster] getName]])
      || [string match u_clock_gen/* [$upper getName]]} continue
  lappend tree [list [tree_height $inst] $inst]
}
set recentred 0
set travel 0.0
foreach entry [lsort -integer -index 0 $tree] {
  set inst [lindex $entry 1]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set dummies {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} { lappend dummies [$iterm getInst]; continue }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} continue
  lassign [$inst getLocation] x0 y0
  set x [expr {int($sum_x / $loads)}]
  set y [expr {int($sum_y / $loads)}]
  $inst setLocation $x $y
  foreach dummy $dummies { $dummy setLocation $x $y }
  set travel [expr {$travel + abs($x - $x0) + abs($y - $y0)}]
  incr recentred
}
puts [format "clock tree: %d buffers moved to the centre of their loads, %.0f um in all" $recentred \
  [ord::dbu_to_microns [expr {int($travel)}]]]

# The cell where each clock other than clk_core starts: its instance, output and clk_core input
proc root_driver {clock} {
  if {$clock in {clk_h clk_q}} { return [list u_clock_gen/u_${clock}_gate/u_cell GCLK CLK] }
  return [list u_clock_gen/u_${clock}_mux/u_cell X A1]
}

# TEST MUX DRIVE
# A test mux is a small cell: on top_route_6 the clk_q mux drove the 1,100 um wire to its tree's first buffer, 484 fF
# at 1.53 ns of slew and 1.29 ns of delay at slow. Where its loads stand more than 100 um away, a strong buffer
# beside it takes the wire.
foreach clock {clk_h clk_q clk_link clk_ahb} {
  lassign [root_driver $clock] mux output -
  set mux [$block findInst $mux]
  set net [[$mux findITerm $output] getNet]
  lassign [$mux getLocation] mx my
  set far 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set far [expr {max($far, abs($x - $mx) + abs($y - $my))}]
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[ord::dbu_to_microns $far] <= 100} continue
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins \
    -location [list [ord::dbu_to_microns $mx] [expr {[ord::dbu_to_microns $my] - 4}]] \
    -buffer_name ${clock}_mux_drive -net_name ${clock}_mux_drive
  puts [format "test mux %s: a buffer beside it drives %d loads up to %.0f um away" $clock [llength $pins] \
    [ord::dbu_to_microns $far]]
}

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

# CLOCK ROOT
# One buffer under the clk_core pin clocks the dividers and feeds the root's two gates and the test muxes, ahead of
# the tree. Two buffers beside it clock the other root registers, seven each by position, which keeps the root net
# at eight loads.
set root_box [[$block findBTerm clk_core] getBBox]
set root_x [ord::dbu_to_microns [$root_box xMin]]
set root_y [expr {[ord::dbu_to_microns [$root_box yMin]] - 12}]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clk_core_root_buffer]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net
foreach iterm $root_pins { $iterm connect $root_net }
$root_buffer setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu $root_y]
$root_buffer setPlacementStatus PLACED
set root_registers [lsort -integer -index 0 [lmap iterm $root_registers {
  list [lindex [[$iterm getInst] getLocation] 0] $iterm
}]]
foreach half {0 1} {
  set group [lrange $root_registers [expr {7 * $half}] [expr {7 * $half + 6}]]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clk_core_root_leaf$half]
  set leaf_net [odb::dbNet_create $block clk_core_root_leaf$half]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $root_net
  [$leaf findITerm X] connect $leaf_net
  set xs {}
  set ys {}
  foreach entry $group {
    set iterm [lindex $entry 1]
    $iterm connect $leaf_net
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $leaf setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $leaf setPlacementStatus PLACED
}
global_connect
detailed_placement

# PARTITION FEEDS
# Each partition gets one clk_core feed from the root to its three clock gates: down the pocket's side past the
# covariance SRAMs and along the channel under the partitions, a buffer every 300 um.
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
set feed_count 0
set pin_drives 0
foreach feed $feeds {
  lassign $feed k gate_pins
  foreach iterm $gate_pins { $iterm connect $port_net }
  set box [[[$block findInst u_rx$k] findITerm clk_core] getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side_x [expr {$k < 2 ? [ord::dbu_to_microns [[[$block findInst u_rx1] getBBox] xMax]] + 48
                             : [ord::dbu_to_microns [[[$block findInst u_rx2] getBBox] xMin]] - 48}]
  set pins [lmap iterm $gate_pins {get_pins "[[$iterm getInst] getName]/CLK"}]
  foreach point [path_points [list $root_x $root_y $side_x $root_y $side_x $feed_y $pin_x $feed_y] 300.0] {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
      -load_pins $pins -location $point -buffer_name clock_feed$feed_count -net_name clock_feed$feed_count
    incr feed_count
  }
  # Each gate drives its pin through a like buffer beside the pin: the partition's view gives the pin's own
  # capacitance only, and the wire inside the partition to its first clock buffer is up to 0.19 pF.
  foreach clock {clk_core clk_h clk_q} {
    set pin [get_pins u_rx$k/$clock]
    set box [[[$block findInst u_rx$k] findITerm $clock] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [expr {$feed_y + 4}]] -buffer_name clock_pin_drive$pin_drives \
      -net_name clock_pin_drive$pin_drives
    incr pin_drives
  }
}
puts "partition clock feeds: $feed_count buffers, $pin_drives pin drivers"
detailed_placement

# TREE BALANCE
# Each tree ends balanced within itself, and the divided trees start a divider's clock-to-output later than the
# clk_core tree. Delay cells at the trees' roots and at the partitions' pins then bring every group to the latest
# group's arrival at the slow corner, counting a partition's registers at its pin's arrival plus its insertion from
# its view.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SLEW
# The SDC holds the clock paths to 0.2 ns of slew, which no repair so far has seen on the trees: on top_route_26 the
# routed clk_q tree read 0.45 ns at slow at a tree delay buffer and at a wire buffer of the root. Long clock wires
# take repeaters here (flow/lib/clock_slew.tcl), ahead of the balance, which then counts their delay. The top's wire
# estimate is scaled to the sign-off extraction, so the repair aims at 0.17 ns.
# The clk_core port's net and the root net stay as the clock plan builds them: the port drives the root buffer and
# the partitions' feeds, which the balance below finds by name, and the root net still carries the test muxes' test
# inputs, 1.4 and 1.8 mm away, until the shift session gives them a buffer of their own (flow/drx_top/clock_shift.tcl).
# On a trial of top_route_27's tree stage, a repeater there took the balance's clk_core delay cells onto two
# partitions' feeds (their pins at 13 ns). Their pins are left here, and the shift session repairs the root net.
source $::env(FLOW_DIR)/lib/clock_slew.tcl
proc root_net_pins {} {
  set patterns {}
  foreach name {clk_core clk_core_root} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend patterns [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$iterm getName]] }
    }
  }
  return $patterns
}
clock_slew_repair 0.17 6 clock_repeater [root_net_pins]

proc partition_insertion {clock} {
  set file [open $::env(BUILD_DIR)/drx_rx/drx_rx_final_slow.lib]
  set text [read $file]
  close $file
  if {![regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path.*?values\\(\"(\[0-9.\]+)\"\\)" $text - value]} {
    error "no max_clock_tree_path for $clock in the partition's view"
  }
  return $value
}

proc tree_input {clock} {
  if {$clock eq "clk_core"} {
    set net [[[ord::get_db_block] findBTerm clk_core] getNet]
  } else {
    lassign [root_driver $clock] inst output -
    set net [[[[ord::get_db_block] findInst $inst] findITerm $output] getNet]
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && $name ne "clk_core_root_buffer" && ![string match clock_feed* $name]} {
      return [get_pins "$name/[[$iterm getMTerm] getName]"]
    }
  }
  error "no tree under $clock"
}

proc register_latency {clock} {
  set values {}
  foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    if {[clock_root_register $name] || [string match u_rx* $name]} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The delay cells of a partition pin go ahead of its feed's last buffer, which keeps driving the pin: the
# partition's view gives the pin's own capacitance only, and the wire inside the partition to its first clock buffer
# is up to 0.19 pF. On top_route_6 a delay cell drove that wire with 1.22 ns of slew in flat timing, 1.03 ns of delay
# that the views do not show, and partition-internal hold from clk_core to clk_q missed by 1.369 ns at slow (review
# case C1).
# A partition's three clocks share the feed, so a delay cell there moves all three pins.
proc feed_input {k clock} {
  set net [[[[ord::get_db_block] findInst u_rx${k}_core_gate/u_cell] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clock_feed* [[$iterm getInst] getName]]} {
      return [get_pins "[[$iterm getInst] getName]/A"]
    }
  }
  error "the clock gates of u_rx$k are not driven by their feed's last buffer"
}

proc partition_latency {k clock} {
  return [expr {[get_property [get_pins u_rx$k/$clock] arrival_max_rise] + [partition_insertion $clock]}]
}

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

# The top has no clk_core register on the tree: its clk_core registers are the clock root's.
proc group_latencies {} {
  set latency {}
  foreach clock {clk_core clk_h clk_q} {
    set top [register_latency $clock]
    if {$top ne ""} { dict set latency $clock $top }
    foreach k {0 1 2 3} { dict set latency u_rx$k/$clock [partition_latency $k $clock] }
  }
  return $latency
}
set latency [group_latencies]
puts "latency before balance: $latency"
set common [tcl::mathfunc::max {*}[dict values $latency]]
foreach clock {clk_core clk_h clk_q} {
  set step 0
  while {[dict exists $latency $clock] && $common - [register_latency $clock] > 0.05 && $step < 16} {
    add_delay [list [tree_input $clock]] [expr {$common - [register_latency $clock]}] clock_balance
    incr step
  }
  foreach k {0 1 2 3} {
    set step 0
    while {$common - [partition_latency $k $clock] > 0.05 && $step < 16} {
      add_delay [list [feed_input $k $clock]] [expr {$common - [partition_latency $k $clock]}] clock_balance
      incr step
    }
  }
}
set latency [group_latencies]
puts "latency after balance: $latency, $balance_cells delay cells, common [format %.3f $common] ns"

# LEAF TRIM
# The tree builder balances gated against free branches coarsely, to within about 1.3 ns (top_cts_9). A leaf
# driver whose registers arrive after 99% of their clock's takes its input from an earlier tree buffer, and
# one whose registers arrive more than 0.6 ns before the latest takes a delay cell at its input, sized to no more
# than the gap, in three passes. A delay cell at the leaf driver's input drives that one pin only, so the leaf
# keeps its own clock slew at the registers.
proc leaf_drivers {} {
  set leaves {}
  foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    if {[clock_root_register $name] || [string match u_rx* $name]} continue
    set clock [get_full_name [lindex [get_property $pin clocks] 0]]
    if {$clock ni {clk_core clk_h clk_q}} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    dict lappend leaves [get_full_name $driver] [list $clock [get_property $pin arrival_max_rise]]
  }
  return $leaves
}

proc driver_input {driver} {
  set inst [[sta::sta_to_db_pin [get_pins $driver]] getInst]
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [get_pins "[$inst getName]/$name"] }
  }
  return ""
}

# The clock gate that a clock net hangs below, found through the buffers and delay cells above it, or none
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {![regexp {buf|dlygate} $master] || $input eq "NULL"} { return none }
    set net [$input getNet]
  }
  return none
}

set delay_cells {{0.55 sg13g2_dlygate4sd3_1} {0.27 sg13g2_dlygate4sd2_1} {0.19 sg13g2_dlygate4sd1_1} {0.09 sg13g2_buf_2}}
set lifted 0
set added {}
for {set pass 0} {$pass < 3} {incr pass} {
  set leaves [leaf_drivers]
  set latest {}
  set all {}
  dict for {driver entries} $leaves {
    foreach entry $entries {
      lassign $entry clock arrival
      dict lappend all $clock $arrival
    }
  }
  dict for {clock values} $all {
    set values [lsort -real $values]
    # The latest registers of a clock, leaving out the last 1%, which the lift below brings in.
    dict set latest $clock [lindex $values [expr {int(0.99 * ([llength $values] - 1))}]]
  }
  set median {}
  dict for {clock values} $all {
    set values [lsort -real $values]
    dict set median $clock [lindex $values [expr {[llength $values] / 2}]]
  }
  set tree_outputs {}
  if {$pass == 0} {
    foreach inst [$block getInsts] {
      if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set pin [get_pins "[$inst getName]/X"]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} continue
      lassign [$inst getLocation] x y
      dict lappend tree_outputs [get_full_name [lindex $clocks 0]] \
        [list [get_property $pin arrival_max_rise] $pin [expr {[llength [[$output getNet] getITerms]] - 1}] $x $y \
          [gate_above [$output getNet]]]
    }
  }
  set trimmed 0
  dict for {driver entries} $leaves {
    set clock [lindex $entries 0 0]
    set arrivals [lmap entry $entries {lindex $entry 1}]
    set input [driver_input $driver]
    if {$input eq ""} continue
    if {$pass == 0 && [tcl::mathfunc::min {*}$arrivals] > [dict get $latest $clock] + 0.05} {
      # A late leaf takes its input from the nearest tree buffer of its clock that arrives early enough, with
      # room under the fanout limit. The buffer must hang below the same clock gate as the leaf: a lift across
      # gates put 11 bank writer registers on a copy of the tracker's file clock gate (top_route_5, equivalence).
      set gate [gate_above [[sta::sta_to_db_pin $input] getNet]]
      set lead [expr {[tcl::mathfunc::min {*}$arrivals] - [dict get $median $clock]}]
      set want [expr {[get_property $input arrival_max_rise] - $lead}]
      lassign [[[sta::sta_to_db_pin $input] getInst] getLocation] leaf_x leaf_y
      set best ""
      set candidates [expr {[dict exists $tree_outputs $clock] ? [dict get $tree_outputs $clock] : {}}]
      foreach candidate $candidates {
        lassign $candidate arrival pin fanout x y candidate_gate
        if {[dict exists $added $pin]} { incr fanout [dict get $added $pin] }
        if {$candidate_gate ne $gate || $arrival > $want || $arrival < $want - 0.4 || $fanout >= 8} continue
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $pin] }
      }
      if {$best eq ""} continue
      set iterm [sta::sta_to_db_pin $input]
      $iterm disconnect
      $iterm connect [[sta::sta_to_db_pin [lindex $best 1]] getNet]
      dict incr added [lindex $best 1]
      incr lifted
      # The lift edits the database behind the resizer's back, and its next buffer insertion stops with EST-0104
      # (inconsistent parasitics state) unless the estimate is taken again first: top_route_27's tree stage stopped
      # so three times in four, after the repeaters had changed which leaves the pass lifts before it trims.
      estimate_parasitics -placement
      continue
    }
    set gap [expr {[dict get $latest $clock] - 0.6 - [tcl::mathfunc::max {*}$arrivals]}]
    foreach entry $delay_cells {
      lassign $entry delay cell
      if {$gap < $delay} continue
      set box [[sta::sta_to_db_pin $input] getBBox]
      insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $input]] -load_pins [list $input] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name leaf_trim$balance_cells -net_name leaf_trim$balance_cells
      incr balance_cells
      incr trimmed
      break
    }
  }
  estimate_parasitics -placement
  puts "leaf trim pass $pass: $trimmed leaf drivers delayed, $lifted lifted, latest $latest"
}

# The trim moves each clock's registers later, so the partition pins follow to the registers' median. The three
# pins of a partition move together, by the smallest gap of the three.
set targets {}
foreach clock {clk_core clk_h clk_q} {
  set values [lsort -real [lmap entry [concat {*}[dict values [leaf_drivers]]] {
    if {[lindex $entry 0] ne $clock} continue
    lindex $entry 1
  }]]
  # With no top register of the clock on the tree, the partition pins stay at the common latency.
  set target [expr {[llength $values] ? [lindex $values [expr {[llength $values] / 2}]] : $common}]
  dict set targets $clock $target
}
foreach k {0 1 2 3} {
  set step 0
  while {$step < 8} {
    set gap [tcl::mathfunc::min {*}[lmap clock {clk_core clk_h clk_q} {
      expr {[dict get $targets $clock] - [partition_latency $k $clock]}
    }]]
    if {$gap <= 0.05} break
    add_delay [list [feed_input $k clk_core]] $gap clock_balance
    incr step
  }
}
puts "partition pins balanced to $targets"
detailed_placement

# The earliest and latest sinks of each divided clock, with the cell that drives each
foreach clock {clk_h clk_q} {
  set values {}
  foreach pin [clock_sinks] {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
    lappend values [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  foreach entry [concat [lrange $values 0 4] [lrange $values end-4 end]] {
    lassign $entry arrival name
    set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] 0]
    puts [format "%-8s %7.3f ns  %-60s driven by %s" $clock $arrival $name [get_full_name $driver]]
  }
}
detailed_placement

# Functional arrivals at the test muxes' outputs and the trees' depth below them, for the shift session's taps
set taps [open $out/clock_taps.tcl w]
foreach clock {clk_h clk_q clk_link clk_ahb} {
  lassign [root_driver $clock] inst output -
  set arrival [get_property [get_pins $inst/$output] arrival_max_rise]
  if {$clock in {clk_h clk_q}} {
    set depth [expr {$common - $arrival}]
  } else {
    set values {}
    foreach pin [clock_sinks] {
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
      lappend values [get_property $pin arrival_max_rise]
    }
    set depth [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $arrival}]
  }
  puts $taps "dict set tap_depth $clock $depth"
}
puts $taps "set common $common"
close $taps

# The balance's delay cells and lifted leaves can leave a clock pin over the limit again.
clock_slew_repair 0.17 6 clock_trim_repeater [root_net_pins]

# HOLD MARGIN AT THE SRAMS
# Repair only: the SRAMs' input hold read up to 0.18 ns worse after extraction than on estimated wires, so their
# clock pins get 0.2 ns more hold uncertainty.
set_clock_uncertainty -hold 0.25 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]
estimate_parasitics -placement
report_stage cts_built
report_clock_tree cts_built
write_db $out/cts_built.odb
if {[info exists ::env(STOP_AFTER_TREES)]} { exit }

# REPAIR
# The packed root cells stand three sites apart, too close for a larger size, so from here on the legalizer may
# move them by a few sites. Setup is repaired first at the slow corner, then hold at the fast one with a margin that
# routing may take back, keeping setup. The shift mode is repaired in a session of its own, since a port delay
# counted from the mean clock arrival cannot be replaced by another mode's.
source $::env(FLOW_DIR)/drx_top/root_cells.tcl
foreach inst [$block getInsts] {
  if {[root_cell [$inst getName]]} { $inst setPlacementStatus PLACED }
}
repair_timing -setup -setup_margin 0.05
# Chains of six or more rebuffer cells that the setup repair strings are taken out again: one of 44 put a clk_core
# path 3.26 ns over (top_cts_19), and without it the path met with no new hold miss.
remove_rebuffer_chains 6
repair_timing -hold -hold_margin 0.08
detailed_placement

# REPORT
estimate_parasitics -placement
report_stage cts_func
report_clock_tree cts_func
global_connect
write_db $out/clock.odb
