# Antenna diodes that the router's own repair cannot place, since the metal that they guard lies where the level's
# check_antennas does not see it: the wire of the level above on a port, and an SRAM's own wire behind its pins.
#
# The kit's rules count a diode only from the metal that joins it to the gate. A diode at the port itself could be
# joined through a higher metal than the one that reaches the gate, so the diode goes beside each gate that a port
# drives, where the router joins the two on the lowest metals. An SRAM input's gate lies inside the SRAM: its diode
# goes beside the pin, outside the SRAM's placement halo.

proc antenna_diode {net x y prefix} {
  set block [ord::get_db_block]
  set serial [incr ::antenna_diode_serial($prefix)]
  while {[$block findInst $prefix$serial] ne "NULL"} { set serial [incr ::antenna_diode_serial($prefix)] }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $prefix$serial]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A diode beside each gate on each input port's net, clock ports included. Returns the number placed.
proc port_antenna_diodes {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [string match sg13g2_antenna* [$master getName]]} continue
      # A macro's pin has its own diode: a partition's beside the gates behind its ports, an SRAM's beside the pin.
      if {[$master isBlock]} {
        puts "port antennas: [$bterm getName] drives the macro pin [$iterm getName], whose diode is the macro's"
        continue
      }
      lassign [$inst getLocation] x y
      antenna_diode $net $x $y port_antenna
      incr count
    }
  }
  puts "port antennas: $count diodes"
  return $count
}

# A diode beside each signal input of each SRAM, on the side that the pin faces, just outside the SRAM's outline
# and any placement blockage (its halo) there. Returns the number placed.
proc sram_antenna_diodes {} {
  set block [ord::get_db_block]
  set push [ord::microns_to_dbu 1.0]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      # The nearest edge of the SRAM's outline
      set gaps [list [expr {$x - [$outline xMin]}] W [expr {[$outline xMax] - $x}] E \
        [expr {$y - [$outline yMin]}] S [expr {[$outline yMax] - $y}] N]
      set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
      switch $side {
        W { set x [expr {[$outline xMin] - $push}] }
        E { set x [expr {[$outline xMax] + $push}] }
        S { set y [expr {[$outline yMin] - $push}] }
        N { set y [expr {[$outline yMax] + $push}] }
      }
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {$x < [$area xMin] || $x > [$area xMax] || $y < [$area yMin] || $y > [$area yMax]} continue
        switch $side {
          W { set x [expr {[$area xMin] - $push}] }
          E { set x [expr {[$area xMax] + $push}] }
          S { set y [expr {[$area yMin] - $push}] }
          N { set y [expr {[$area yMax] + $push}] }
        }
      }
      antenna_diode $net $x $y sram_antenna
      incr count
    }
  }
  puts "SRAM antennas: $count diodes"
  return $count
}

# The router's repair adds a diode beside each gate that it finds over the ratio in each of its rounds, and on
# rx_route_11 it found one net's three gates in three rounds: nine diodes, which took the net to twelve loads
# against the kit's fanout limit of 8. On a net over that limit, only the diode nearest each other load is kept.
# Runs before detailed routing, since a removed diode would leave its wire. Returns the diodes removed.
proc prune_router_diodes {{limit 8}} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match ANTENNA_* [$inst getName]]} {
        lappend diodes $inst
      } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    if {$loads <= $limit || [llength $diodes] < 2} continue
    set keep {}
    foreach gate $gates {
      lassign [$gate getLocation] gx gy
      set best ""
      foreach diode $diodes {
        lassign [$diode getLocation] dx dy
        set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
        if {$best eq "" || $distance < $best_distance} { set best $diode; set best_distance $distance }
      }
      if {$best ne ""} { dict set keep [$best getName] 1 }
    }
    set before [llength $diodes]
    foreach diode $diodes {
      if {[dict exists $keep [$diode getName]]} continue
      odb::dbInst_destroy $diode
      incr removed
      incr loads -1
    }
    puts "router diodes on [$net getName]: $before, [dict size $keep] kept, now $loads loads"
  }
  puts "router diodes: $removed removed"
  return $removed
}
