# Clock slew repair on the tree stage's estimate. The SDC holds every clock path to 0.2 ns of slew
# (set_max_transition -clock_path), which the resizer's repairs do not see on clock nets, and the tree builder
# leaves long wires: on rx_route_10 the clk_q port drove its root buffer across 0.8 mm of wire, and trunk buffers
# drove clk_h leaves 0.5 mm away. A clock net with input pins over the limit takes a buffer (a repeater) halfway
# from its driver to the centre of those pins, which then drives them; rounds go on until no pin is over or a
# round finds nothing to do. Only nets driven by a port or a cell are touched; a macro's output is left, and so is
# a net whose pins over the limit sit beside their driver (a weak driver; listed). Returns the repeaters placed.
proc clock_slew_repair {limit {max_rounds 4} {prefix clock_repeater}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set placed 0
  # Slews on an ideal clock's network are not those of its wires.
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= $max_rounds} {incr round} {
    estimate_parasitics -placement
    set nets {}
    foreach pin [get_pins *] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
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
      set cx 0
      set cy 0
      set worst 0
      foreach load $loads {
        lassign $load iterm slew
        lassign [[$iterm getInst] getLocation] x y
        incr cx $x
        incr cy $y
        set worst [expr {max($worst, $slew)}]
      }
      set cx [expr {$cx / [llength $loads]}]
      set cy [expr {$cy / [llength $loads]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance < 40 * $dbu} {
        puts [format "clock slew: %s, %d pins up to %.3f ns within %.0f um of the driver, left" $name [llength $loads] \
          $worst [expr {double($distance) / $dbu}]]
        continue
      }
      set x [expr {($dx + $cx) / 2.0 / $dbu}]
      set y [expr {($dy + $cy) / 2.0 / $dbu}]
      set serial $placed
      while {[$block findInst $prefix$serial] ne "NULL"} { incr serial }
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
        -load_pins [lmap load $loads {get_pins [[lindex $load 0] getName]}] -location [list $x $y] \
        -buffer_name $prefix$serial -net_name $prefix$serial
      # The tool may give the buffer a unique name of its own, so the new net is read off a moved pin.
      set new_net [[lindex $loads 0 0] getNet]
      if {$new_net ne "NULL"} { $new_net setSigType CLOCK }
      # Read at once: read only after the next estimate, the moved pins kept their slews from before the repeater
      # (rx_route_11's tree stage placed 14 repeaters that no pin needed).
      set now [get_property [get_pins [[lindex $loads 0 0] getName]] slew_max]
      puts [format "clock slew: %s, %d pins up to %.3f ns, %.0f um from the driver: %s%d at (%.1f, %.1f), %.3f ns after" \
        $name [llength $loads] $worst [expr {double($distance) / $dbu}] $prefix $serial $x $y $now]
      incr placed
      incr done
    }
    if {!$done} break
  }
  # Legalized once at the end.
  if {$placed} { detailed_placement }
  estimate_parasitics -placement
  puts "clock slew: $placed repeaters in [expr {min($round, $max_rounds)}] rounds"
  return $placed
}
