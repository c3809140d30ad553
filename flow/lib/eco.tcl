source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# EXTRACTION
extract_corners eco_before
report_stage eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Cells in place before the repair are locked for legalization, so that only new and resized cells move.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# SYNC CAPTURE
# The port skew of clk_core counts the SYNC capture register against the mean over the top's clk_core registers,
# of which the two dividers sit a whole tree ahead of the rest. The register takes its clock one tree level up
# when it arrives more than 0.3 ns after that mean.
set moved_clock {}
set sync [$block findInst {u_clock_gen/sync_retimed$_DFF_P_}]
if {$design eq "drx_top"} {
  if {$sync eq "NULL"} { error "no SYNC capture register" }
  set values {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[string match u_rx* [get_full_name $pin]]} continue
    if {"clk_core" ni [lmap c [get_property $pin clocks] {get_full_name $c}]} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set arrival [get_property [get_pins {u_clock_gen/sync_retimed$_DFF_P_/CLK}] arrival_max_rise]
  puts [format "SYNC capture at %.3f ns against a mean of %.3f ns over %d clk_core registers" $arrival $mean [llength $values]]
  set clock_pin [$sync findITerm CLK]
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$arrival - $mean > 0.3 && $driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    set upper [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    lappend moved_clock $net $upper
    puts "SYNC capture: clock taken from [$upper getName], ahead of [[$driver getInst] getName]"
  }
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} { lappend changed $inst }
}

# Nets whose pins changed lose their wires and are routed again.
set rerouted 0
foreach inst [lsort -unique $changed] {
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
foreach net [lsort -unique $moved_clock] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength [lsort -unique $changed]] cells new, resized or moved, $rerouted nets to route again"
global_route -end_incremental
global_connect

# The router cannot read back all of its own wires: on the top it stopped with DRT-1010 (a non-orthogonal wire) on
# an untouched tie net at an off-grid SRAM pin, whose stored path is orthogonal. So every signal and clock wire is
# routed again from the guides, the new nets' from the incremental global route and the rest's from the routed
# stage's.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "eco: wires of $cleared nets cleared for detailed route"

# DETAILED ROUTE
set route_args [list -output_drc $out/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $out/eco_antennas.rpt

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $out/eco.odb
