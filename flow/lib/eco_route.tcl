# Steps that every repair on a routed database shares: the cells before the repair are recorded and the fillers
# taken out, and afterwards only new, resized and moved cells are legalized and their nets routed again.

proc eco_open {} {
  set block [ord::get_db_block]
  remove_fillers
  set ::eco_before {}
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
}

# moved_nets: nets whose pins changed without a cell change, such as a clock pin taken to another net
proc eco_close {stage moved_nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && [lindex [dict get $::eco_before $name] 0] eq [[$inst getMaster] getName]} {
      if {![$inst isFixed]} { $inst setPlacementStatus LOCKED }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && [lrange [dict get $::eco_before $name] 1 2] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }

  # Nets whose pins changed lose their wires and are routed again.
  # In name order, not in the handles' (addresses) order, which changes from run to run.
  set rerouted 0
  set by_name {}
  foreach inst $changed { dict set by_name [$inst getName] $inst }
  set changed [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
  set by_name {}
  foreach net $moved_nets { dict set by_name [$net getName] $net }
  set moved_nets [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  foreach net $moved_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "$stage: [llength $changed] cells new, resized or moved, $rerouted nets to route again"
  global_route -end_incremental
  global_connect

  # The router cannot read back all of its own wires: on the top it stopped with DRT-1010 (a non-orthogonal wire)
  # on an untouched tie net at an off-grid SRAM pin, whose stored path is orthogonal. So every signal and clock
  # wire is routed again from the guides, the new nets' from the incremental global route and the rest's from the
  # routed stage's.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "$stage: wires of $cleared nets cleared for detailed route"

  set route_args [list -output_drc $::out/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::out/${stage}_antennas.rpt

  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

# Worst slack per path group at the session's one corner (CORNERS): setup at slow, hold at fast.
proc report_corner_stage {stage} {
  if {![info exists ::env(CORNERS)] || [llength $::env(CORNERS)] != 1} { error "$stage: one corner expected in CORNERS" }
  set name $::env(CORNERS)
  set side [expr {$name eq "fast" ? "min" : "max"}]
  set lines {}
  foreach group [lsort [sta::path_group_names]] {
    if {![llength [get_clocks -quiet $group]]} continue
    lassign [clock_slack $group $name $side] worst total
    if {$worst eq ""} continue
    lappend lines [format "%-10s %s %s WNS %7.3f  TNS %9.3f" $group $name [expr {$side eq "max" ? "setup" : "hold"}] \
      $worst $total]
  }
  puts "$stage:\n[join $lines \n]"
}
