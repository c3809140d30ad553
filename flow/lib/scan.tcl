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

proc stitch_chains {chains enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set ::scan_barred_registers [barred_domain_registers]
  set flops [serpentine [scan_flops] 40]
  set count [llength $chains]
  set size [expr {([llength $flops] + $count - 1) / $count}]

  set index 0
  foreach chain $chains {
    lassign $chain source sink
    set members [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    if {$index % 2} { set members [lreverse $members] }
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [chain_end_barred [[lindex $members $last] getName]]} { incr last -1 }
    if {$last < 0} { error "no flop of the chain to $sink may end it" }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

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
