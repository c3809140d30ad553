# Skew trim of the divided clocks on the routed top, after the reset repair, timed with the sign-off extraction,
# one corner and one mode a session (STEP):
#   find    slow, func: for clk_h and clk_q, the latest register clock pin; each SRAM clock pin later than it with
#           the tree's trim delay cells on its clock path; each register clock pin more than SKEW_WINDOW before it;
#           the setup slack on the side that the trim cuts (a register's outputs, an SRAM's inputs);
#   shift   fast, shift: the hold slack at the found registers' inputs and the SRAMs' outputs;
#   repair  fast, func: the same slack in the functional mode; a trim cell before a late SRAM becomes a buffer, and an
#           early register takes a delay cell at its clock pin, where the hold slack they cut keeps HOLD_MARGIN in
#           both modes and the setup slack at slow keeps SETUP_MARGIN; the changed nets are routed again.
#
# On top_route_22 the own clock script read the skew within clk_q at 1.063 ns against the specification's 0.8: the
# clock pins of the covariance's R memories arrived at 5.570 to 5.573 ns at slow behind three trim cells of the tree
# stage (0.6, 0.3 and 0.2 ns), 0.18 ns after the latest register, and u_regs/nco_step[9], left on a trunk net of the
# register tree, at 4.509 ns, 0.2 ns before the next register.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

set skew_clocks {clk_h clk_q}
# The specification's skew target less 0.05 ns for routing and extraction: the reset repair's new route moved
# top_route_22's latest clk_q register by 0.023 ns.
set skew_window 0.75
set hold_margin 0.10
set setup_margin 0.10
# A buffer's delay at slow in place of a trim cell, and the delay cells with their delays at fast and slow driving
# one register pin (as in flow/drx_top/eco_reset.tcl).
set buffer_slow 0.11
set delay_cells {{0.07 0.21 sg13g2_dlygate4sd1_1} {0.13 0.36 sg13g2_dlygate4sd2_1} {0.26 0.65 sg13g2_dlygate4sd3_1}}

set step $::env(STEP)
set corner $::env(CORNERS)
set want [dict get {find slow shift fast repair fast} $step]
if {$corner ne $want} { error "eco_skew: step $step runs at $want, not at $corner" }

read_db $out/eco_reset.odb
set ::clock_tree_built 1
read_sdc [expr {$step eq "shift" ? "$::env(CONSTRAINTS_DIR)/drx_top_shift.sdc" : $sdc_func}]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
extract_corners eco_skew_${step}_before

proc read_lines {path} {
  set file [open $path]
  set lines [lmap line [split [string trim [read $file]] \n] { if {$line eq ""} continue; set line }]
  close $file
  return $lines
}

# The worst hold (min) or setup (max) slack over a cell's data inputs or its outputs
proc hold_slack {inst_name side {check min}} {
  set worst ""
  set direction [expr {$side eq "in" ? "input" : "output"}]
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == $direction"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack > 1e10} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

if {$step eq "find"} {
  set file [open $out/eco_skew_find.txt w]
  foreach clock $skew_clocks {
    set registers {}
    set macros {}
    foreach pin [sta::all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set master [[$iterm getInst] getMaster]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      if {[$master isBlock]} {
        if {[string match RM_IHPSG13* [$master getName]]} { dict set macros [get_full_name $pin] $arrival }
        continue
      }
      dict set registers [get_full_name $pin] $arrival
    }
    set latest [tcl::mathfunc::max {*}[dict values $registers]]
    puts [format "%s: %d registers, latest %.3f ns" $clock [dict size $registers] $latest]
    # Late SRAM pins: the trim cells on the clock path, from the pin back to the clock's source
    dict for {name arrival} $macros {
      set excess [expr {$arrival - $latest}]
      if {$excess <= 0.02} continue
      set trims {}
      set pin [get_pins $name]
      for {set depth 0} {$depth < 60} {incr depth} {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} break
        set inst_name [get_full_name $cell]
        if {[regexp {(^|/)leaf_trim\d+$} $inst_name] && [string match sg13g2_dlygate4sd* [get_property $cell ref_name]]} {
          lappend trims [list $inst_name [expr {[get_property $driver arrival_max_rise] - [get_property $inputs arrival_max_rise]}]]
        }
        set pin $inputs
      }
      puts $file [list sram $clock $name $excess $trims [hold_slack [file dirname $name] in max]]
      puts [format "%s: SRAM clock pin %s at %.3f ns, %.3f ns after the latest register, trims %s" $clock $name $arrival \
        $excess $trims]
    }
    # Early registers
    dict for {name arrival} $registers {
      set gap [expr {$latest - $skew_window - $arrival}]
      if {$gap <= 0} continue
      puts $file [list register $clock $name $gap [expr {$latest - $arrival}] [hold_slack [file dirname $name] out max]]
      puts [format "%s: register clock pin %s at %.3f ns, %.3f ns before the window" $clock $name $arrival $gap]
    }
  }
  close $file
  exit
}

set found [read_lines $out/eco_skew_find.txt]
if {$step eq "shift"} {
  set file [open $out/eco_skew_shift.txt w]
  foreach line $found {
    lassign $line kind clock name
    set inst_name [file dirname $name]
    set slack [hold_slack $inst_name [expr {$kind eq "sram" ? "out" : "in"}]]
    puts $file [list $name $slack]
  }
  close $file
  exit
}

# REPAIR
report_corner_stage eco_skew_before
set shift_slack {}
foreach line [read_lines $out/eco_skew_shift.txt] { dict set shift_slack {*}$line }
proc keeps {name slack cut} {
  if {$slack eq ""} { return 1 }
  expr {$slack - $cut >= $::hold_margin}
}

eco_open
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set swapped {}
set inserted 0
foreach line $found {
  lassign $line kind clock name gap
  set inst_name [file dirname $name]
  set shift [dict get $shift_slack $name]
  if {$kind eq "sram"} {
    # The smallest trim cell whose delay over a buffer's covers the excess, else the largest
    set trims [lsort -real -index 1 [lindex $line 4]]
    set taken [lmap trim $trims { if {![dict exists $swapped [lindex $trim 0]]} continue; lindex $trim 0 }]
    if {[llength $taken]} { puts "SRAM clock pin $name: its path's $taken already a buffer"; continue }
    set choice ""
    foreach trim $trims {
      set choice $trim
      if {[lindex $trim 1] - $buffer_slow >= $gap} break
    }
    if {$choice eq ""} { puts "SRAM clock pin $name: no trim cell on its path"; continue }
    lassign $choice trim slow_delay
    set out_pin [get_pins $trim/X]
    set in_pin [get_pins $trim/A]
    set fast_delay [expr {[get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise]}]
    # An earlier SRAM clock cuts the hold slack of the paths that its outputs start by about the gain at fast.
    set cut [expr {$fast_delay * (1.0 - $buffer_slow / $slow_delay)}]
    set func [hold_slack $inst_name out]
    set setup [lindex $line 5]
    if {![keeps $name $func $cut] || ![keeps $name $shift $cut] || \
        ($setup ne "" && $setup - ($slow_delay - $buffer_slow) < $::setup_margin)} {
      puts [format "SRAM clock pin %s: %s kept, output hold slack %s and %s ns in shift, %.3f ns cut, input setup %s ns" \
        $name $trim $func $shift $cut $setup]
      continue
    }
    set inst [$block findInst $trim]
    set before [[$inst getMaster] getName]
    $inst swapMaster $buffer_master
    dict set swapped $trim 1
    puts [format "SRAM clock pin %s: %.3f ns late, %s %s (%.3f ns at slow) to %s" $name $gap $trim $before $slow_delay \
      [$buffer_master getName]]
  } else {
    lassign [lindex $delay_cells end] fast_delay slow_delay cell
    set fits 0
    foreach entry $delay_cells {
      lassign $entry fast_delay slow_delay cell
      if {$slow_delay >= $gap + 0.02} { set fits 1; break }
    }
    set room [lindex $line 4]
    if {!$fits || $slow_delay > $room} {
      puts [format "register clock pin %s: %.3f ns early, no delay cell fits within %.3f ns of the latest" $name $gap $room]
      continue
    }
    set func [hold_slack $inst_name in]
    set setup [lindex $line 5]
    if {![keeps $name $func $fast_delay] || ![keeps $name $shift $fast_delay] || \
        ($setup ne "" && $setup - $slow_delay < $::setup_margin)} {
      puts [format "register clock pin %s: left, input hold slack %s and %s ns in shift, %.3f ns cut, output setup %s ns" \
        $name $func $shift $fast_delay $setup]
      continue
    }
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clock_trim$inserted -net_name clock_trim$inserted
    puts [format "register clock pin %s: %.3f ns early, a %s at its pin" $name $gap $cell]
    incr inserted
  }
}
puts "skew trim: [dict size $swapped] trim cells made buffers, $inserted delay cells at register clock pins"
report_corner_stage eco_skew_repaired

eco_close eco_skew {}
write_db $out/eco_skew.odb
