# Retired: not part of the build or of CI. The eco_balance stage of top_route_25, which delayed each partition's clock
# feed only; flow/drx_top/eco_balance.tcl took its place for top_route_26. It runs as that stage at commit c40f898
# (make top-eco there, on top_route_24's skew stage).
# Balance of the partitions' clock pins on the routed top, after the skew trim, timed with the sign-off extraction,
# one corner and one mode a session (STEP):
#   find    slow, func: extraction and netlist of the trimmed top for the flat step (eco_balance_flat.tcl), which
#           gives each partition's earliest and latest register arrival of each clock;
#   hold    fast, MODE func or shift: the worst hold slack at each partition's data inputs;
#   repair  slow, func: each partition whose earliest clk_q register lies more than SKEW_WINDOW before the top's
#           latest clk_q sink takes more delay on the feed that it alone has, ahead of its three clock gates, so that
#           its three clocks move alike. The change is the one of least delay that brings the partition into the
#           window while its latest registers stay INSERTION_MARGIN within the specification's insertion limits,
#           the hold slack at its inputs at fast keeps HOLD_MARGIN in both modes and the setup slack at its outputs
#           SETUP_MARGIN; the changed cells' nets are routed again.
#
# On top_route_24 flat timing read the skew within clk_q at 1.004 ns against the specification's 0.8: the partitions'
# earliest clk_q registers at 4.410 (u_rx1) to 4.599 ns (u_rx3), the top's latest sinks at 5.40 to 5.414 ns (the R
# memories and the bank writer's registers beside u_rx3). The top's tree reaches the four partitions' pins 0.2 ns
# apart (u_rx1 first, u_rx3 last) for each clock.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

set skew_window 0.75
set insertion_limits {clk_core 5.1 clk_h 5.6 clk_q 5.6}
set insertion_margin 0.03
set hold_margin 0.10
set setup_margin 0.10
set partitions {u_rx0 u_rx1 u_rx2 u_rx3}
set clocks {clk_core clk_h clk_q}

set step $::env(STEP)
set corner $::env(CORNERS)
set want [dict get {find slow hold fast repair slow} $step]
if {$corner ne $want} { error "eco_balance: step $step runs at $want, not at $corner" }
set mode [expr {$step eq "hold" ? $::env(MODE) : "func"}]

read_db $out/eco_skew.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "$::env(CONSTRAINTS_DIR)/drx_top_shift.sdc" : $sdc_func}]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

if {$step eq "find"} {
  extract_corners eco_balance_find
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/eco_balance_find.v
  exit
}
extract_corners eco_balance_${step}_$mode

# The worst slack over a partition's data pins: hold (min) at its inputs or setup (max) at its outputs
proc pin_slack {partition direction check} {
  set worst ""
  foreach pin [get_pins $partition/* -filter "direction == $direction"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack > 1e10} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

if {$step eq "hold"} {
  set file [open $out/eco_balance_hold_$mode.txt w]
  foreach partition $partitions {
    set slack [pin_slack $partition input min]
    puts $file [list $partition $slack]
    puts [format "%s: worst input hold slack %s ns at fast in %s" $partition $slack $mode]
  }
  close $file
  exit
}

# REPAIR
proc read_lines {path} {
  set file [open $path]
  set lines [lmap line [split [string trim [read $file]] \n] { if {$line eq ""} continue; set line }]
  close $file
  return $lines
}
set flat {}
foreach line [read_lines $out/eco_balance_flat.txt] {
  lassign $line owner clock early late
  dict set flat $owner $clock [list $early $late]
}
set hold {}
foreach mode_name {func shift} {
  foreach line [read_lines $out/eco_balance_hold_$mode_name.txt] { dict lappend hold [lindex $line 0] [lindex $line 1] }
}
report_corner_stage eco_balance_before

lassign [dict get $flat top clk_q] top_early top_late
set floor [expr {$top_late - $skew_window}]
puts [format "top clk_q sinks %.3f to %.3f ns: each partition's earliest clk_q register at %.3f ns or later" \
  $top_early $top_late $floor]

proc arrival {pin_name} { get_property [get_pins $pin_name] arrival_max_rise }

# The cells that feed one partition alone: from its clock gates back through the common feed and the tree stage's
# balance chain, up to the first net that also feeds something else
proc feed_chain {partition} {
  set pin [get_pins ${partition}_core_gate/u_cell/CLK]
  set chain {}
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} break
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set gates [lmap load $loads { if {[string match ${partition}_*_gate/u_cell/CLK [get_full_name $load]]} { set load } else continue }]
    if {[llength $loads] != 1 && [llength $gates] != [llength $loads]} break
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    lappend chain [get_full_name $cell]
    set pin $inputs
  }
  return $chain
}

eco_open

# A partition's three clocks leave the top through their own gates, all fed from one clk_core net, so a change on
# that feed moves the three alike and keeps the partition's crossings as they are. Each balance delay cell of the
# first kind may take the second, and each buffer the third or fourth master. The timer keeps the latency of the
# generated clocks clk_h and clk_q at the gates as first computed when a cell upstream changes, so the change is
# read at the clk_core pin, whose gate defines no clock, and the flat timing of the routed result reads all three.
set delay_swap {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set buffer_swaps {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set picks {}
proc set_masters {delays buffers d choice} {
  set block [ord::get_db_block]
  foreach name $delays index [lsearch -all $delays *] {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $::delay_swap [expr {$index < $d}]]]
  }
  foreach name $buffers index $choice {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $::buffer_swaps $index]]
  }
}
foreach partition $partitions {
  lassign [dict get $flat $partition clk_q] early late
  set need [expr {$floor - $early}]
  if {$need <= 0} {
    puts [format "%s: earliest clk_q register at %.3f ns, within the window" $partition $early]
    continue
  }
  # The room under the top's earliest clk_q sink plus the window, and under each clock's insertion limit
  set room [expr {$top_early + $skew_window - $late}]
  foreach clock $clocks {
    set limit [expr {[dict get $insertion_limits $clock] - $insertion_margin - [lindex [dict get $flat $partition $clock] 1]}]
    if {$limit < $room} { set room $limit }
  }
  set hold_slack [tcl::mathfunc::min {*}[dict get $hold $partition]]
  set setup [pin_slack $partition output max]
  set before [arrival $partition/clk_core]

  set delays {}
  set buffers {}
  foreach name [feed_chain $partition] {
    set master [get_property [get_cells $name] ref_name]
    if {$master eq [lindex $delay_swap 0]} { lappend delays $name }
    if {$master eq [lindex $buffer_swaps 0]} { lappend buffers $name }
  }
  puts "$partition: feed [feed_chain $partition]; [llength $delays] delay cells and [llength $buffers] buffers may change"

  # Every count of changed delay cells with every choice of buffer masters; the one that fits nearest the middle of
  # its range is taken, which leaves room on both sides for the new route
  set choices {{}}
  foreach name $buffers {
    set choices [concat {*}[lmap choice $choices { list [concat $choice 0] [concat $choice 1] [concat $choice 2] }]]
  }
  set best ""
  for {set d 0} {$d <= [llength $delays]} {incr d} {
    foreach choice $choices {
      set_masters $delays $buffers $d $choice
      set added [expr {[arrival $partition/clk_core] - $before}]
      set fits [expr {$added >= $need && $added <= $room && $hold_slack - $added >= $hold_margin \
        && ($setup eq "" || $setup - $added >= $setup_margin)}]
      set off [expr {abs($added - ($need + $room) / 2.0)}]
      if {$fits && ($best eq "" || $off < [lindex $best 3])} { set best [list $d $choice $added $off] }
    }
  }
  if {$best eq ""} {
    set_masters $delays $buffers 0 [lmap name $buffers { expr 0 }]
    puts [format "%s: no change fits (need %.3f, room %.3f ns), its feed left as it was" $partition $need $room]
    continue
  }
  lassign $best d choice added -
  set_masters $delays $buffers $d $choice
  dict set picks $partition $best
  puts [format "%s: %s to %s, %s, adds %.3f ns at slow (need %.3f, room %.3f), input hold at fast %.3f, output setup %.3f" \
    $partition [lrange $delays 0 [expr {$d - 1}]] [lindex $delay_swap 1] \
    [join [lmap name $buffers index $choice { list $name [lindex $buffer_swaps $index] }] ", "] \
    $added $need $room $hold_slack $setup]
}
puts "clock pin balance: [dict size $picks] partitions delayed"
report_corner_stage eco_balance_repaired

eco_close eco_balance {}
write_db $out/eco_balance.odb
