# The SDC's clock-path slew limit, the kit's fanout limit and the partitions' output antennas on the routed top,
# after the balance stage, timed with the sign-off extraction at slow, one mode a session (STEP):
#   find    slow, shift: the clock pins over CLOCK_SLEW_LIMIT, written for the repair step;
#   repair  slow, func: the same pins in the functional mode with the shift step's, then
#           - fanout: a net over the kit's limit of 8 loads first loses the router's second diode beside a gate; a
#             net still over it, driven by a combinational cell, gives the loads on the far side of its median to
#             a copy of that cell beside it on the same input nets (a clock buffer and its copy at half its size),
#             or, where an input net is full, a data net to a buffer at their centre;
#           - clock slew: a clock net with pins over the limit takes a sg13g2_buf_8 halfway along its routed wire
#             to the farthest of them, which then drives the pins over the limit within 200 um of that one; a net
#             whose pins over the limit are all within 40 um of its driver has a weak driver, which takes the next
#             size of its buffer;
#           - antennas: a diode beside each gate that a partition output drives and that has none within 5 um,
#             since the repairs after the tree stage put hold and delay cells on those nets;
#           and the changed nets are routed again (eco_close).
#
# The tree stages judge clock slew on the placement estimate, and the routed repairs only at register clock pins:
# on top_route_27's eco_last stage, twelve clock pins were over the SDC's 0.2 ns at slow in both modes
# (clkbuf_leaf_2_clk_q/A 0.324 ns), each at the end of a buf_8 or buf_16 whose routed wire was 750 to 1320 um long,
# up to seven times the distance between the pins (u_covariance/u_r_re/delaynet_27_clk_q: 182 um apart, 1321 um of
# wire, 1.18 kOhm and 0.22 pF). Two clock nets had 9 and 10 loads against 8, each with the router's diodes beside
# two of its eight gates, and data nets up to 15.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl
source $::env(FLOW_DIR)/lib/eco_electrical.tcl

# The SDC's 0.2 ns less 0.02 ns for the new route and the typical and fast corners' other wires.
set clock_slew_limit 0.18
set fanout_limit 8

set step $::env(STEP)
if {$::env(CORNERS) ne "slow"} { error "eco_limits: step $step runs at slow, not at $::env(CORNERS)" }

read_db $out/eco_balance.odb
set ::clock_tree_built 1
read_sdc [expr {$step eq "find" ? "$::env(CONSTRAINTS_DIR)/drx_top_shift.sdc" : $sdc_func}]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_corners eco_limits_${step}_before

# Input pins on clock paths over the limit: pin name and slew.
proc clock_pins_over {limit} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    dict set pins [get_full_name $pin] $slew
  }
  return $pins
}

if {$step eq "find"} {
  set file [open $out/eco_limits_shift.txt w]
  dict for {name slew} [clock_pins_over $clock_slew_limit] {
    puts $file "$name $slew"
    puts [format "clock pin %s: %.3f ns in shift" $name $slew]
  }
  close $file
  exit
}
if {$step ne "repair"} { error "eco_limits: unknown step $step" }

set over [clock_pins_over $clock_slew_limit]
set file [open $out/eco_limits_shift.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  lassign $line name slew
  if {![dict exists $over $name] || [dict get $over $name] < $slew} { dict set over $name $slew }
}
close $file
dict for {name slew} $over { puts [format "clock pin %s: %.3f ns" $name $slew] }
report_corner_stage eco_limits_before

# The routed wire of a net as a graph: node coordinates and edges with their lengths, from the wire's paths.
proc wire_graph {net} {
  set nodes {}
  set edges {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list {} {}] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set prev ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $::odb::dbWireDecoder_PATH { set prev "" } \
      $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
        set prev [$decoder getJunctionValue]
      } \
      $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT - $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        set id [$decoder getJunctionId]
        if {$op == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y
        } elseif {$prev ne "" && [dict exists $nodes $prev]} {
          lassign [dict get $nodes $prev] x y
        } else {
          set prev $id
          continue
        }
        dict set nodes $id [list $x $y]
        if {$prev ne "" && [dict exists $nodes $prev]} {
          lassign [dict get $nodes $prev] px py
          set length [expr {abs($x - $px) + abs($y - $py)}]
          dict lappend edges $prev [list $id $length]
          dict lappend edges $id [list $prev $length]
        }
        set prev $id
      }
  }
  return [list $nodes $edges]
}

# The node nearest a pin's shape.
proc pin_node {nodes iterm} {
  set box [$iterm getBBox]
  set best ""
  dict for {id point} $nodes {
    lassign $point x y
    set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
    if {$best eq "" || $dx + $dy < $best_distance} { set best $id; set best_distance [expr {$dx + $dy}] }
  }
  return $best
}

# The point halfway along the routed wire from one pin to another, and the wire's length between them (dbu);
# empty where the wire does not join them.
proc wire_halfway {net from to} {
  lassign [wire_graph $net] nodes edges
  if {![dict size $nodes]} { return {} }
  set source [pin_node $nodes $from]
  set target [pin_node $nodes $to]
  # Shortest path through the wire's tree (Dijkstra over a few hundred nodes).
  set distance [dict create $source 0]
  set back {}
  set open [list $source]
  set done {}
  while {[llength $open]} {
    set open [lsort -command [list apply {{distance a b} {
      expr {[dict get $distance $a] - [dict get $distance $b]}
    }} $distance] $open]
    set open [lassign $open node]
    if {[dict exists $done $node]} continue
    dict set done $node 1
    if {$node eq $target} break
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      set through [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set back $next $node
        lappend open $next
      }
    }
  }
  if {![dict exists $done $target]} { return {} }
  set path [list $target]
  while {[lindex $path 0] ne $source} { set path [linsert $path 0 [dict get $back [lindex $path 0]]] }
  set total [dict get $distance $target]
  set half [expr {$total / 2.0}]
  set walked 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    lassign [dict get $nodes $a] ax ay
    lassign [dict get $nodes $b] bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$walked + $length >= $half && $length > 0} {
      set t [expr {($half - $walked) / double($length)}]
      return [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}] $total]
    }
    set walked [expr {$walked + $length}]
  }
  lassign [dict get $nodes $target] x y
  return [list $x $y $total]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

proc is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

eco_open
# Nets whose pins change without a new or resized cell on them, for eco_close, and nets over the fanout limit.
set moved_nets {}
set over_fanout {}

# FANOUT
# The router's own repair puts a diode beside each gate that it finds over the ratio in each of its rounds, so a
# gate may have two. On a net over the limit, a router diode within 5 um of a gate that already has a nearer diode
# is taken off.
set near_diode [expr {5 * $dbu}]
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[eco_net_loads $net] <= $fanout_limit} continue
  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_diode $inst]} { lappend diodes $inst } else { lappend gates $inst }
  }
  set keep {}
  foreach gate $gates {
    lassign [$gate getLocation] gx gy
    set best ""
    foreach diode $diodes {
      lassign [$diode getLocation] dx dy
      set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
      if {$distance <= $near_diode && ($best eq "" || $distance < $best_distance)} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best ne ""} { dict set keep [$best getName] 1 }
  }
  foreach diode $diodes {
    if {[dict exists $keep [$diode getName]] || ![string match ANTENNA_* [$diode getName]]} continue
    # Taken off only where another kept diode stands within 5 um: a second diode beside the same gate.
    lassign [$diode getLocation] dx dy
    set twin 0
    foreach name [dict keys $keep] {
      lassign [[$block findInst $name] getLocation] kx ky
      if {abs($kx - $dx) + abs($ky - $dy) <= $near_diode} { set twin 1 }
    }
    if {!$twin} continue
    puts "fanout: [$net getName] loses the router diode [$diode getName], a second one beside its gate"
    odb::dbInst_destroy $diode
    dict set moved_nets [$net getName] $net
    incr removed
  }
  if {[eco_net_loads $net] > $fanout_limit} { dict set over_fanout [$net getName] $net }
}
puts "fanout: $removed router diodes taken off"
# The router names a new diode ANTENNA_<n+1> after the n that it finds, so its diodes are numbered again from 1:
# with the gaps that the removal leaves, eco_close's antenna repair stopped with a segmentation fault in its diode
# placement (grt::RepairAntennas::setDiodeLoc) on top_route_27, as the route stage had (flow/drx_top/route.tcl).
set router_diodes {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] - index]} { lappend router_diodes [list $index $inst] }
}
set router_diodes [lsort -integer -index 0 $router_diodes]
foreach entry $router_diodes { [lindex $entry 1] rename "antenna_renumber_[lindex $entry 0]" }
set count 0
foreach entry $router_diodes {
  set inst [lindex $entry 1]
  # eco_close knows cells by name: a renamed diode keeps its record, so that it is not taken for a new one.
  $inst rename "ANTENNA_[incr count]"
  if {"ANTENNA_$count" ne "ANTENNA_[lindex $entry 0]"} {
    dict set ::eco_before "ANTENNA_$count" [dict get $::eco_before "ANTENNA_[lindex $entry 0]"]
  }
}
puts "router diodes: $count numbered ANTENNA_1 to ANTENNA_$count"

# A net still over the limit, driven by a combinational cell, gives the loads on the far side of its median (along
# the net's longer side) to a copy of that cell beside it, on the same input nets, where each of those keeps within
# the limit. Registers and ports are left.
set cloned 0
foreach net [dict values $over_fanout] {
  set loads [eco_net_loads $net]
  if {$loads <= $fanout_limit} continue
  set driver [net_driver $net]
  if {$driver eq ""} { puts "fanout: [$net getName], $loads loads, driven by a port, left"; continue }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set outputs 0
  set inputs {}
  set full 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { incr outputs; continue }
    set input_net [$iterm getNet]
    if {$input_net eq "NULL"} continue
    lappend inputs [[$iterm getMTerm] getName] $input_net
    if {[eco_net_loads $input_net] >= $fanout_limit} { set full 1 }
  }
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sinks [lsort -integer -index 0 $sinks]
  set half [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set clock [expr {[$net getSigType] eq "CLOCK" || [sta::is_clock [get_pins [$driver getName]]]}]
  if {[$master isBlock] || $outputs != 1 || [$master findMTerm CLK] ne "NULL" || $full} {
    # A data net whose driver can't be copied gives the far half to a sg13g2_buf_2 at their centre.
    if {$clock || $outputs != 1} {
      puts "fanout: [$net getName], $loads loads, driven by [$inst getName] ([$master getName]), left"
      continue
    }
    set cx 0
    set cy 0
    foreach entry $half {
      lassign [[[lindex $entry 1] getInst] getLocation] x y
      incr cx $x
      incr cy $y
    }
    set name fanout_buffer$cloned
    while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} { set name fanout_buffer[incr cloned] }
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name [get_nets -of_objects [get_pins [$driver getName]]]] \
      -load_pins [lmap entry $half { get_pins [[lindex $entry 1] getName] }] \
      -location [list [expr {double($cx) / [llength $half] / $dbu}] [expr {double($cy) / [llength $half] / $dbu}]] \
      -buffer_name $name -net_name $name
    puts "fanout: [$net getName], $loads loads: [llength $half] behind $name (sg13g2_buf_2), since [$inst getName] ([$master getName]) is not copied"
    incr cloned
    continue
  }
  lassign [$inst getLocation] x y
  set name fanout_copy$cloned
  # The new net is named apart from the cell: a netlist that gives a cell and a net one name does not load in
  # sign-off's Yosys.
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_out] ne "NULL"} {
    set name fanout_copy[incr cloned]
  }
  set copy [odb::dbInst_create $block $master $name]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach {pin input_net} $inputs { [$copy findITerm $pin] connect $input_net }
  set new_net [odb::dbNet_create $block ${name}_out]
  $new_net setSigType [$net getSigType]
  [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
  foreach entry $half {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $new_net
  }
  dict set moved_nets [$net getName] $net
  puts "fanout: [$net getName], $loads loads: [llength $half] moved to $name, a copy of [$inst getName] ([$master getName])"
  # On a clock net the buffer and its copy take half its size, so that the net ahead keeps its load: with two
  # sg13g2_buf_16, the clock gate of u_psum_add's g_snap[2] took its output to 0.44 ns on top_route_27.
  if {$clock && [regexp {^sg13g2_buf_(\d+)$} [$master getName] - drive] && $drive >= 2} {
    set smaller [[ord::get_db] findMaster sg13g2_buf_[expr {$drive / 2}]]
    $inst swapMaster $smaller
    $copy swapMaster $smaller
    puts "fanout: [$inst getName] and $name take [$smaller getName]"
  }
  incr cloned
}

# CLOCK SLEW
set nets {}
dict for {name slew} $over {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  dict lappend nets [[$iterm getNet] getName] [list $iterm $slew $name]
}
set near [expr {40 * $dbu}]
set reach [expr {200 * $dbu}]
set repeaters 0
set sized 0
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dict for {name loads} $nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq ""} { puts "clock slew: $name has no cell driver, left"; continue }
  set driver_inst [$driver getInst]
  if {[[$driver_inst getMaster] isBlock]} { puts "clock slew: $name is driven by a macro, left"; continue }
  lassign [$driver_inst getLocation] dx dy
  set far {}
  set worst 0
  foreach load $loads {
    lassign $load iterm slew pin
    lassign [[$iterm getInst] getLocation] x y
    set worst [expr {max($worst, $slew)}]
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $near} { lappend far [list $distance $iterm $x $y $slew $pin] }
  }
  if {![llength $far]} {
    set master [[$driver_inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      $driver_inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      puts [format "clock slew: %s, %d pins up to %.3f ns within 40 um of its driver: %s from %s to %s" $name \
        [llength $loads] $worst [$driver_inst getName] $master [lindex $sizes [expr {$index + 1}]]]
      incr sized
    } else {
      puts [format "clock slew: %s, %d pins up to %.3f ns within 40 um of its driver (%s), left" $name \
        [llength $loads] $worst $master]
    }
    continue
  }
  # Groups: the farthest pin with the far pins within 200 um of it, each behind a repeater halfway along the
  # routed wire to that farthest pin (the wire is read before this net changes).
  set far [lsort -integer -decreasing -index 0 $far]
  set groups {}
  while {[llength $far]} {
    lassign [lindex $far 0] - - fx fy
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry - iterm x y
      if {abs($x - $fx) + abs($y - $fy) <= $reach} { lappend group $entry } else { lappend rest $entry }
    }
    set far $rest
    set halfway [wire_halfway $net $driver [lindex $group 0 1]]
    if {![llength $halfway]} {
      # No routed wire between them: halfway in a straight line.
      set halfway [list [expr {($dx + $fx) / 2.0}] [expr {($dy + $fy) / 2.0}] \
        [expr {abs($fx - $dx) + abs($fy - $dy)}]]
    }
    lappend groups [list $group $halfway]
  }
  foreach entry $groups {
    lassign $entry group halfway
    lassign $halfway hx hy length
    set pins [lmap item $group { get_pins [lindex $item 5] }]
    set prefix clock_limit_repeater
    set serial $repeaters
    while {[$block findInst $prefix$serial] ne "NULL" || [$block findNet $prefix$serial] ne "NULL"} { incr serial }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
      -load_pins $pins -location [list [expr {$hx / $dbu}] [expr {$hy / $dbu}]] -buffer_name $prefix$serial \
      -net_name $prefix$serial
    set new_net [[lindex $group 0 1] getNet]
    if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
    set group_worst [tcl::mathfunc::max {*}[lmap item $group { lindex $item 4 }]]
    puts [format "clock slew: %s, %d pins up to %.3f ns, routed %.0f um to the farthest: %s%d at (%.1f, %.1f)" \
      $name [llength $group] $group_worst [expr {double($length) / $dbu}] $prefix $serial [expr {$hx / $dbu}] \
      [expr {$hy / $dbu}]]
    incr repeaters
  }
}
puts "clock slew: $repeaters repeaters, $sized drivers sized up"

# PARTITION OUTPUT ANTENNAS
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach k {0 1 2 3} {
  foreach iterm [[$block findInst u_rx$k] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set present {}
    foreach sink [$net getITerms] {
      if {[is_diode [$sink getInst]]} { lappend present [$sink getInst] }
    }
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink isOutputSignal] || [[$inst getMaster] isBlock] || [is_diode $inst]} continue
      lassign [$inst getLocation] x y
      set beside 0
      foreach diode $present {
        lassign [$diode getLocation] ax ay
        if {abs($ax - $x) + abs($ay - $y) <= $near_diode} { set beside 1 }
      }
      if {$beside} continue
      set name partition_antenna_eco$diodes
      while {[$block findInst $name] ne "NULL"} { set name partition_antenna_eco[incr diodes] }
      set diode [odb::dbInst_create $block $diode_master $name]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend present $diode
      puts "partition antennas: [$net getName] ([$iterm getName]): $name beside [$inst getName]"
      incr diodes
    }
  }
}
puts "partition antennas: $diodes diodes"

# Nets that lost a diode or loads are routed again with those of the new and resized cells.
eco_close eco_limits [dict values $moved_nets]

# Written ahead of the extraction below, which takes the router's patches off the database: on top_route_27 the
# routing check then read some 30,000 markers (Min Area, Short, Metal Spacing) where the route had left none.
write_db $out/eco_limits.odb
extract_corners eco_limits_after
report_corner_stage eco_limits_after
set left [clock_pins_over 0.2]
dict for {name slew} $left { puts [format "clock pin %s: %.3f ns after the stage (func)" $name $slew] }
puts "eco_limits: [dict size $left] clock pins over 0.2 ns in func at slow after the stage"
report_check_types -max_fanout -violators
