proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Orders the flops along horizontal bands, alternately east and west, from south to north.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / [ord::microns_to_dbu $band]}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lindex $item 2] }
  return $ordered
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Drives an output port from a net, and removes the tie cell that held it in the RTL.
proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
}

# Stitches the placed scan flops into one chain for each {source sink} pair: the source is the port or pin that
# feeds the chain and the sink the output port that it ends on. No chain ends on a synchronizer's first stage, which would
# let a shift reach the crossing's unsynchronized side, nor on a register that a level names in scan_end_barred or
# of a clock in scan_end_barred_clocks: the crossing check reads a register that drives a scan output port as a
# crossing into that port.
proc source_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} { return [$bterm getNet] }
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  return [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
}

# Registers of the clocks that a level names in scan_end_barred_clocks (odb names), from the SDC's clocks: a chain
# that ended on one would drive its scan output port, timed on another clock, straight from that clock's domain.
proc barred_domain_registers {} {
  set names [dict create]
  if {![info exists ::scan_end_barred_clocks]} { return $names }
  foreach clock $::scan_end_barred_clocks {
    set cells [all_registers -cells -clock [get_clocks $clock]]
    if {![llength $cells]} { error "scan_end_barred_clocks: no register of $clock" }
    foreach cell $cells { dict set names [[sta::sta_to_db_inst $cell] getName] $clock }
  }
  return $names
}

proc chain_end_barred {name} {
  if {[string match */stage1* $name]} { return 1 }
  if {[dict exists $::scan_barred_registers $name]} { return 1 }
  foreach pattern [expr {[info exists ::scan_end_barred] ? $::scan_end_barred : {}}] {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# DOMAIN SEGMENTS
# A level may name pairs {clock partner} in scan_segments. The registers of such a clock then run as one segment of
# one chain, entered from a register of its partner clock and left to another. In the functional mode a scan step is
# timed like any path between its two clocks; between a port clock and its partner the SDC's crossing bound and hold
# exception apply, where a step into a balanced core clock needs a hold delay of the whole gap between the trees
# (on top_route_10 a clk_link to clk_q step, padded to 1.6 ns at fast, missed hold at sign-off by 0.002 ns).
proc flop_clock {inst} {
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} { return "" }
  return [get_full_name [lindex $clocks 0]]
}

# Moves each segment clock's flops, in their serpentine order, between the two consecutive partner flops nearest
# the segment's first flop. Returns the new order and the spans {leading partner, trailing partner} by index.
proc segment_domains {flops} {
  if {![info exists ::scan_segments]} { return [list $flops {}] }
  set clock_of [dict create]
  foreach inst $flops { dict set clock_of $inst [flop_clock $inst] }
  foreach {clock partner} $::scan_segments {
    set segment {}
    set rest {}
    foreach inst $flops {
      if {[dict get $clock_of $inst] eq $clock} { lappend segment $inst } else { lappend rest $inst }
    }
    if {![llength $segment]} { error "scan_segments: no scan flop of $clock" }
    lassign [[lindex $segment 0] getLocation] x y
    set best ""
    for {set i 1} {$i < [llength $rest]} {incr i} {
      set before [lindex $rest [expr {$i - 1}]]
      if {[dict get $clock_of $before] ne $partner || [dict get $clock_of [lindex $rest $i]] ne $partner} continue
      lassign [$before getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $i] }
    }
    if {$best eq ""} { error "scan_segments: no two consecutive $partner flops to hold the $clock segment" }
    set at [lindex $best 1]
    set flops [concat [lrange $rest 0 [expr {$at - 1}]] $segment [lrange $rest $at end]]
    puts "scan segment $clock: [llength $segment] flops between two $partner flops"
  }
  set spans {}
  foreach {clock partner} $::scan_segments {
    set first -1
    set last -1
    for {set i 0} {$i < [llength $flops]} {incr i} {
      if {[dict get $clock_of [lindex $flops $i]] ne $clock} continue
      if {$first < 0} { set first $i }
      set last $i
    }
    lappend spans [list [expr {$first - 1}] [expr {$last + 1}]]
  }
  return [list $flops $spans]
}

# Every step into or out of a segment clock's flops comes from or goes to its partner clock.
proc check_segments {members} {
  if {![info exists ::scan_segments]} return
  set partners [dict create {*}$::scan_segments]
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set from [flop_clock $previous]
      set to [flop_clock $inst]
      if {$from ne $to} {
        foreach {clock other} [list $from $to $to $from] {
          if {[dict exists $partners $clock] && [dict get $partners $clock] ne $other} {
            error "scan step [$previous getName] ($from) -> [$inst getName] ($to) leaves the $clock segment's partner"
          }
        }
      }
    }
    set previous $inst
  }
}

proc stitch_chains {chains enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set ::scan_barred_registers [barred_domain_registers]
  lassign [segment_domains [serpentine [scan_flops] 40]] flops spans
  set count [llength $chains]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  # A chain boundary that would cut a segment or its partners moves past the trailing partner, and then past any flop
  # that may not end a chain.
  set starts {0}
  for {set k 1} {$k < $count} {incr k} {
    set start [expr {max($k * $size, [lindex $starts end] + 1)}]
    foreach span $spans {
      lassign $span first last
      if {$start > $first && $start <= $last + 1} { set start [expr {$last + 2}] }
    }
    while {[llength $spans] && $start < [llength $flops]
           && [chain_end_barred [[lindex $flops [expr {$start - 1}]] getName]]} { incr start }
    lappend starts $start
  }
  lappend starts [llength $flops]

  set index 0
  foreach chain $chains {
    lassign $chain source sink
    set members [lrange $flops [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
    if {$index % 2} { set members [lreverse $members] }
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [chain_end_barred [[lindex $members $last] getName]]} { incr last -1 }
    if {$last < 0} { error "no flop of the chain to $sink may end it" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    check_segments $members

    set previous [source_net $source]
    foreach inst $members {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable_net
      set previous [output_net $inst]
    }
    drive_port $sink $previous
    puts "scan chain $source -> $sink: [llength $members] flops"
    incr index
  }
}
