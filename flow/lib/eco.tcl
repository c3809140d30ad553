source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl
source $::env(FLOW_DIR)/lib/eco_electrical.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# EXTRACTION
# CORNERS names the one corner of this session. With the slow and fast corners in one session the timer mixes them
# in the divided clocks' latency: on top_route_6 the flow read clk_q setup at -2.080 ns and hold at -1.434 ns where
# sign-off, one corner at a time, read -0.575 and +0.058 ns, and a session with the slow corner alone read
# -0.90 ns. So design, setup and hold are repaired here at slow, and hold again at fast in a session of its own
# (flow/lib/eco_hold.tcl).
extract_corners eco_before
report_corner_stage eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Cells in place before the repair are locked for legalization, so that only new and resized cells move.
eco_open
set block [ord::get_db_block]

# SYNC CAPTURE
# The port skew of clk_core counts the SYNC capture register against the mean over the top's clk_core registers.
# The register takes its clock one tree level up when it arrives more than 0.3 ns after that mean, which it does
# not when it runs at the clock root with the clock generator's other registers.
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

  # Skew within the divided clocks on the routed tree, ahead of the repairs, which then see the new arrivals
  # (flow/drx_top/skew_trim.tcl).
  source $::env(FLOW_DIR)/drx_top/skew_trim.tcl
  set moved_clock [concat $moved_clock [skew_trim]]
}

# CLOCK LEAVES AND LONG WIRES
# Read on the extracted slews, before the repairs change any net. The clock limit of 0.150 ns holds at typical, where
# the covariance leaves of top_route_8 read 0.83 of their slew at slow; 0.17 ns at slow leaves a little margin.
# The long wires are those of 150 um and more.
set moved_clock [concat $moved_clock [eco_clock_leaves 0.17]]
eco_long_wires 150
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.02
# Hold at slow as well: on top_route_7, whose routed hold repair ran at fast alone, 62 scan steps from the link
# queue into the tracker missed hold by up to 0.756 ns at slow and 0.410 ns at fast.
repair_timing -hold -hold_margin 0.03

eco_close eco $moved_clock
write_db $out/eco.odb
