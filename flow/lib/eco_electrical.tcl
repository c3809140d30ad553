# Electrical repairs on the routed database that the resizer's repair_design leaves undone there: it times the
# routed nets on wire load models (EST-0027) and its buffering moves fail (RSZ-0075), so on top_route_8 the
# covariance kept 27 pins over the slew limit behind gates whose one load lies across an SRAM, and 25 clock pins
# over the clock slew limit. Both procedures read the slews of the session's one corner, from the extraction that
# the stage has just read, and must run before any edit makes that extraction stale.

# Limits at the session's corner below which a pin counts as met. The standard cells' limit is 2.507 ns at slow;
# the SRAMs' pins allow 0.6 ns at slow but 0.476 ns at typical, and their slew at typical is about 0.61 of that at
# slow (top_route_8: 0.599 ns against 0.98 ns at B_MEN), so they are held to 0.45 ns here.
proc eco_slew_target {iterm} {
  if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} { return 0.45 }
  return 2.0
}

# Nets of more than min_length um of routed wire with a load over its target: a buffer gets the strongest drive
# that the kit has (sg13g2_buf_8), and any other gate gets such a buffer beside it, which then drives the whole wire.
proc eco_long_wires {min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fixes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $min_length * $dbu} continue
    set driver ""
    set over 0
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > [eco_slew_target $iterm]} { set over 1 }
      set worst [expr {max($worst, $slew)}]
    }
    if {!$over || $driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [sta::is_clock [get_pins [$driver getName]]]} continue
    lappend fixes [list [$net getName] [$inst getName] $master $worst]
  }
  set index 0
  foreach fix $fixes {
    lassign $fix name inst_name master worst
    set inst [$block findInst $inst_name]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      replace_cell $inst_name sg13g2_buf_8
      puts [format "long wire %s: %s resized from %s to sg13g2_buf_8 (%.3f ns)" $name $inst_name $master $worst]
    } else {
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name eco_wire_$index -net_name eco_wire_net_$index
      puts [format "long wire %s: eco_wire_%d (sg13g2_buf_8) beside %s (%s, %.3f ns)" $name $index $inst_name $master $worst]
      incr index
    }
  }
  puts "long wires: [llength $fixes] nets repaired"
  return [llength $fixes]
}

# Input pins and ports that a net drives.
proc eco_net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

# The tree builder's dummy loads (an inverter whose output is unconnected, clkload*) only add capacitance to a
# leaf; a leaf that drives one is split like any other, the dummy staying with the near half. On top_route_15 a
# covariance leaf with one was left at 151 ps of clock slew at typical against 150.
proc eco_dummy_load {inst} {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
}

# Clock pins over limit (ns at the session's corner). A register that hangs on a net which also drives clock
# buffers, more than 300 um from its driver, moves to the output of the nearest of those buffers that drives fewer than 8 pins. A leaf net with pins over
# the limit is split: the sinks beyond the median distance from its buffer take a copy of that buffer, driven
# from the same input net and placed at their centroid, so that both halves keep the leaf's depth in the tree.
# Returns the nets whose pins changed, for eco_close.
proc eco_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] <= $limit} continue
    dict lappend nets [[$iterm getNet] getName] $iterm
  }
  set moved {}
  set split 0
  dict for {name sinks} $nets {
    set net [$block findNet $name]
    set driver ""
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend buffers $inst
      } elseif {[eco_dummy_load $inst]} {
        continue
      } elseif {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} {
        incr others
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      puts "clock leaf $name: driver is no buffer, left as it is"
      continue
    }
    if {$others && ![llength $buffers]} {
      puts "clock leaf $name: drives $others pins of other kinds (partitions, macros, gates), left as it is"
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    if {[llength $buffers]} {
      # A register on a trunk net: it takes the output of the nearest buffer on the same net. Registers near the
      # driver, such as the dividers at the clock root, stay. Where every buffer on the net drives 8 pins, the
      # registers left take a new buffer of their own on the net, at their centre: on top_route_17 two registers
      # left on such a net (net21141) read 313.85 ps of clock slew at typical against 150.
      set left {}
      foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sx sy
        if {abs($sx - $dx) + abs($sy - $dy) <= 300 * $dbu} continue
        set best ""
        foreach buffer $buffers {
          # The kit's fanout limit of 8 binds clock nets too: a leaf that already drives 8 pins takes no more.
          if {[eco_net_loads [[$buffer findITerm X] getNet]] >= 8} continue
          lassign [$buffer getLocation] bx by
          set distance [expr {abs($bx - $sx) + abs($by - $sy)}]
          if {$best eq "" || $distance < $best_distance} { set best $buffer; set best_distance $distance }
        }
        if {$best eq ""} {
          lappend left $sink
          continue
        }
        set target [[$best findITerm X] getNet]
        $sink disconnect
        $sink connect $target
        lappend moved [$net getName] [$target getName]
        puts [format "clock leaf %s: %s to %s, %.0f um from the register" $name [[$sink getInst] getName] \
          [$target getName] [expr {double($best_distance) / $dbu}]]
      }
      if {[llength $left]} {
        set serial 0
        while {[$block findInst eco_clock_tap_$serial] ne "NULL"} { incr serial }
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_clock_tap_$serial]
        set tap_net [odb::dbNet_create $block eco_clock_tap_net_$serial]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tap_net
        set cx 0; set cy 0
        foreach sink $left {
          lassign [[$sink getInst] getLocation] sx sy
          incr cx $sx; incr cy $sy
          $sink disconnect
          $sink connect $tap_net
        }
        $tap setLocation [expr {$cx / [llength $left]}] [expr {$cy / [llength $left]}]
        $tap setPlacementStatus PLACED
        lappend moved [$net getName]
        puts "clock leaf $name: [lmap sink $left {[$sink getInst] getName}] to a new buffer eco_clock_tap_$serial on the net, every buffer on it driving 8 pins"
      }
      continue
    }
    # A leaf: split it by distance from its buffer.
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] sx sy
      lappend loads [list [expr {abs($sx - $dx) + abs($sy - $dy)}] $iterm $sx $sy]
    }
    set loads [lsort -real -index 0 $loads]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    if {![llength $far] || [llength $loads] < 2} continue
    set leaf_driver [$driver getInst]
    set input [[$leaf_driver findITerm A] getNet]
    # The copy hangs on the leaf buffer's input net, which the kit's fanout limit of 8 binds too: on top_route_15
    # two leaves of one parent were split and its buffer drove 9 pins.
    if {[eco_net_loads $input] >= 8} {
      puts "clock leaf $name: its input net [$input getName] drives [eco_net_loads $input] pins, left as it is"
      continue
    }
    # Names stay free of an earlier stage's copies.
    set serial $split
    while {[$block findInst eco_clock_split_$serial] ne "NULL"} { incr serial }
    set copy [odb::dbInst_create $block [$leaf_driver getMaster] eco_clock_split_$serial]
    set copy_net [odb::dbNet_create $block eco_clock_split_net_$serial]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $copy_net
    set cx 0; set cy 0
    foreach load $far {
      lassign $load distance iterm sx sy
      $iterm disconnect
      $iterm connect $copy_net
      incr cx $sx; incr cy $sy
    }
    $copy setLocation [expr {$cx / [llength $far]}] [expr {$cy / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend moved [$net getName] [$input getName]
    puts [format "clock leaf %s: %d of %d sinks to eco_clock_split_%d (%s, beside %s)" $name [llength $far] \
      [llength $loads] $serial [[$leaf_driver getMaster] getName] [$leaf_driver getName]]
    incr split
  }
  puts "clock leaves: [dict size $nets] nets over [format %.3f $limit] ns, $split split"
  return [lmap name [lsort -unique $moved] { $block findNet $name }]
}
