# Clock slew repair on the tree stage's estimate. The SDC holds every clock path to 0.2 ns of slew
# (set_max_transition -clock_path), which the resizer's repairs do not see on clock nets, and the tree builder
# leaves long wires: on rx_route_10 the clk_q port drove its root buffer across 0.8 mm of wire, and trunk buffers
# drove clk_h leaves 0.5 mm away. A clock net with input pins over the limit takes a buffer (a repeater) halfway
# from its driver to the centre of those pins, which then drives them; rounds go on until no pin is over or a
# round finds nothing to do. Only nets driven by a port or a cell are touched; a macro's output is left, and so is
# a net whose pins over the limit all sit within 40 um of their driver is a weak driver's: a buffer takes the next
# size and a port a sg13g2_buf_16 beside it, and any other cell is listed and left. Pins that match a pattern in
# skip are left to a later stage. Returns the repeaters placed.
proc clock_slew_repair {limit {max_rounds 4} {prefix clock_repeater} {skip {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {40 * $dbu}]
  set reach [expr {200 * $dbu}]
  set placed 0
  # Slews on an ideal clock's network are not those of its wires.
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    set nets {}
    foreach pin [get_pins *] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
      set name [get_full_name $pin]
      set skipped 0
      foreach pattern $skip { if {[string match $pattern $name]} { set skipped 1 } }
      if {$skipped} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      dict lappend nets [[$iterm getNet] getName] [list $iterm $slew]
    }
    if {![dict size $nets]} break
    set done 0
    dict for {name loads} $nets {
      set net [$block findNet $name]
      # The driver's position: a port's pin or a cell's origin
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver ne ""} {
        if {[[[$driver getInst] getMaster] isBlock]} {
          puts "clock slew: $name is driven by the macro pin [$driver getName], left"
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
      } elseif {[llength [$net getBTerms]]} {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set dx [$box xMin]
        set dy [$box yMin]
      } else {
        continue
      }
      # Pins within 40 um of the driver stay on it: their slew is the far wire's, which the repeaters take off. The
      # far pins go in groups, the farthest first with the far pins within 200 um of it, each group behind a
      # repeater halfway from the driver to its centre.
      set far {}
      set worst 0
      foreach load $loads {
        lassign $load iterm slew
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        set worst [expr {max($worst, $slew)}]
        if {$distance > $near} { lappend far [list $distance $iterm $x $y $slew] }
      }
      if {![llength $far]} {
        # A weak driver: a buffer takes the next size; a port, whose drive the SDC sets, takes a sg13g2_buf_16 beside
        # it for all its loads. Any other cell is left.
        set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
        set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        set index [lsearch -exact $sizes $master]
        if {$driver eq ""} {
          set serial $placed
          while {[$block findInst $prefix$serial] ne "NULL"} { incr serial }
          insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $name] \
            -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
            -buffer_name $prefix$serial -net_name $prefix$serial
          set new_net [[lindex $loads 0 0] getNet]
          if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
          set now [get_property [get_pins [[lindex $loads 0 0] getName]] slew_max]
          puts [format "clock slew: port %s, %d pins up to %.3f ns: %s%d (sg13g2_buf_16) beside it, %.3f ns after" \
            $name [llength $loads] $worst $prefix $serial $now]
          incr placed
          incr done
        } elseif {$index >= 0 && $index < [llength $sizes] - 1} {
          set inst [$driver getInst]
          replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]
          set now [get_property [get_pins [[lindex $loads 0 0] getName]] slew_max]
          puts [format "clock slew: %s, %d pins up to %.3f ns within 40 um of the driver: %s from %s to %s, %.3f ns after" \
            $name [llength $loads] $worst [$inst getName] $master [lindex $sizes [expr {$index + 1}]] $now]
          incr done
        } else {
          puts [format "clock slew: %s, %d pins up to %.3f ns within 40 um of its driver (%s), left" $name \
            [llength $loads] $worst $master]
        }
        continue
      }
      set far [lsort -real -decreasing -index 0 $far]
      while {[llength $far]} {
        lassign [lindex $far 0] - - fx fy
        set group {}
        set rest {}
        foreach entry $far {
          lassign $entry - iterm x y
          if {abs($x - $fx) + abs($y - $fy) <= $reach} { lappend group $entry } else { lappend rest $entry }
        }
        set far $rest
        set cx 0
        set cy 0
        set group_worst 0
        foreach entry $group {
          lassign $entry - iterm x y slew
          incr cx $x
          incr cy $y
          set group_worst [expr {max($group_worst, $slew)}]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        set x [expr {($dx + $cx) / 2.0 / $dbu}]
        set y [expr {($dy + $cy) / 2.0 / $dbu}]
        set serial $placed
        while {[$block findInst $prefix$serial] ne "NULL"} { incr serial }
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
          -load_pins [lmap entry $group {get_pins [[lindex $entry 1] getName]}] -location [list $x $y] \
          -buffer_name $prefix$serial -net_name $prefix$serial
        # The tool may give the buffer a unique name of its own, so the new net is read off a moved pin.
        set new_net [[lindex $group 0 1] getNet]
        if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
        # Read at once: read only after the next estimate, the moved pins kept their slews from before the repeater
        # (rx_route_11's tree stage placed 14 repeaters that no pin needed).
        set now [get_property [get_pins [[lindex $group 0 1] getName]] slew_max]
        puts [format "clock slew: %s, %d far pins up to %.3f ns, %.0f um from the driver: %s%d at (%.1f, %.1f), %.3f ns after" \
          $name [llength $group] $group_worst [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}] $prefix $serial \
          $x $y $now]
        incr placed
        incr done
      }
    }
    if {!$done} break
  }
  # Legalized once at the end.
  if {$placed} { detailed_placement }
  estimate_parasitics -placement
  puts "clock slew: $placed repeaters in [expr {min($round, $max_rounds)}] rounds"
  return $placed
}
