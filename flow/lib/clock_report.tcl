# Clock figures of a stage: insertion and spread per clock, SRAM clock slew and hold buffer area.

# Late arrivals at the slow corner count from the block port. Each sink is counted for every clock that reaches it.
proc clock_sinks {} {
  set pins [sta::all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} { lappend pins $pin }
  }
  # In name order: a pin's handle is its address, which changes from run to run, and the tree stage, which walks
  # these pins to group leaves and place trim cells, wrote two different databases from one placement when they
  # came in handle order.
  set named {}
  foreach pin $pins { dict set named [get_full_name $pin] $pin }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc report_clock_tree {stage} {
  set lines {}
  set arrivals {}
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} continue
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals [get_full_name $clock] $arrival
    }
  }
  dict for {clock values} $arrivals {
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-10s sinks %5d  insertion %6.3f ns  earliest %6.3f ns  spread %6.3f ns" \
      $clock [llength $values] $late $early [expr {$late - $early}]]
  }

  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]} {
      lappend lines [format "%-40s slew %6.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }

  set hold_area 0.0
  set hold_cells 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  lappend lines [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

  puts [join $lines \n]
  set out [open $::out/$stage.clocks w]
  puts $out [join $lines \n]
  close $out
}
