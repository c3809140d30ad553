# Repair of the asynchronous reset paths on the routed top, after the last electrical repair, timed with the
# sign-off extraction, one corner and one mode a session (STEP):
#   shift     fast, shift: the removal checks under SHIFT_REMOVAL_MARGIN, and the hold slack through each of the
#             hold repairs' delay cells with the cell's delay;
#   recovery  slow, func: the recovery checks under RECOVERY_MARGIN and the hold repair's delay cells on each path,
#             and the setup or recovery slack of each pin that the shift step listed;
#   repair    fast, func: makes delay cells on the recovery paths plain buffers where the removal and hold slack at fast in both
#             modes keeps HOLD_MARGIN, puts a delay cell ahead of each shift removal pin whose slack at slow allows it, and
#             routes the changed nets again.
#
# Recovery: on top_route_22 sign-off read recovery at slow from u_reset_ctrl/core_reset_n into 18 covariance, adder
# and bank writer registers at -0.232 ns (TNS -1.95), where those same paths read removal at fast 1.30 to 1.46 ns
# over. Each path ran through three or four delay cells of 0.6 ns at slow that the tree stage's hold repair put
# there. That repair runs with both corners loaded, where the timer gives a divided clock the slow corner's latency
# up to its gate at the fast corner too, so clk_q captured the core reset late at fast and the repair bought removal
# slack that one corner at a time does not need. The delay cell nearest the endpoint is taken first, since that
# cell has the fewest other paths through it.
#
# Shift removal: flat timing, with the partitions' netlists in place of their views, read removal at fast in shift
# from rst_link_n into the link reset synchronizer at -0.019 ns on top_route_22, where the top's timing read
# +0.095 ns. The port's delay counts from the register nearest the mean clk_core arrival, and in flat timing that
# register lies inside a partition, 0.114 ns earlier (0.10 ns for the core reset's pins, which read +0.06 ns flat).
# SHIFT_REMOVAL_MARGIN covers that gap with 0.04 ns to spare.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

set recovery_margin 0.10
set hold_margin 0.10
set shift_removal_margin 0.15
# The smallest delay cell that covers a gap at fast (as in flow/lib/eco_hold.tcl), with its delay at slow driving
# one register pin.
set hold_cells {{0.07 0.21 sg13g2_dlygate4sd1_1} {0.13 0.36 sg13g2_dlygate4sd2_1} {0.26 0.65 sg13g2_dlygate4sd3_1}}

set step $::env(STEP)
set corner $::env(CORNERS)
set want [dict get {shift fast recovery slow repair fast} $step]
if {$corner ne $want} { error "eco_reset: step $step runs at $want, not at $corner" }

read_db $out/eco_last.odb
set ::clock_tree_built 1
read_sdc [expr {$step eq "shift" ? "$::env(CONSTRAINTS_DIR)/drx_top_shift.sdc" : $sdc_func}]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
extract_corners eco_reset_${step}_before

# The hold repairs' delay cells: named hold* by repair_timing, hold_leftover* by the routed hold stage. Its plain
# buffers are left, since a buffer in place of one gains little.
proc hold_cell {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { return 0 }
  set master [[$inst getMaster] getName]
  expr {[regexp {(^|/)hold(_leftover)?\d*$} $inst_name] && [regexp {^sg13g2_dlygate4sd\d_\d+$} $master]}
}

proc read_lines {path} {
  set file [open $path]
  set lines [lmap line [split [string trim [read $file]] \n] { if {$line eq ""} continue; set line }]
  close $file
  return $lines
}

proc check_ends {side role margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    if {![$path_end is_check] || [$path_end check_role] ne $role} continue
    lappend ends $path_end
  }
  return $ends
}

if {$step eq "recovery"} {
  # One line per endpoint: pin, slack, then each delay cell on the path with its delay here, nearest first.
  set file [open $out/eco_reset_recovery.txt w]
  foreach path_end [check_ends max recovery $recovery_margin] {
    set cells {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [file dirname $name]
        if {[hold_cell $inst]} { lappend cells [list $inst [format %.4f [expr {$arrival - $previous}]]] }
      }
      set previous $arrival
    }
    set line [list [get_full_name [$path_end pin]] [format %.4f [expr {[$path_end slack] * 1e9}]] [lreverse $cells]]
    puts $file $line
    puts "recovery: $line"
  }
  close $file
  set file [open $out/eco_reset_shift_slow.txt w]
  foreach line [read_lines $out/eco_reset_shift.txt] {
    set name [lindex $line 0]
    set slack [get_property [get_pins $name] slack_max]
    if {$slack eq ""} { error "eco_reset: no setup or recovery slack at $name" }
    puts $file [list $name $slack]
  }
  close $file
  exit
}

if {$step eq "shift"} {
  set file [open $out/eco_reset_shift.txt w]
  foreach path_end [check_ends min removal $shift_removal_margin] {
    set line [list [get_full_name [$path_end pin]] [format %.4f [expr {[$path_end slack] * 1e9}]]]
    puts $file $line
    puts "shift removal: $line"
  }
  close $file
  set file [open $out/eco_reset_shift_cells.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![hold_cell $name]} continue
    set out_pin [get_pins -quiet $name/X]
    set in_pin [get_pins -quiet $name/A]
    if {$out_pin eq "" || $in_pin eq ""} continue
    set slack [get_property $out_pin slack_min]
    if {$slack eq "" || $slack > 1e10} continue
    puts $file [list $name $slack [expr {[get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise]}]]
  }
  close $file
  exit
}

# REPAIR
report_corner_stage eco_reset_before
set recovery [read_lines $out/eco_reset_recovery.txt]
set shift [read_lines $out/eco_reset_shift.txt]
set shift_slow {}
foreach line [read_lines $out/eco_reset_shift_slow.txt] { dict set shift_slow {*}$line }
set shift_cells {}
foreach line [read_lines $out/eco_reset_shift_cells.txt] { dict set shift_cells [lindex $line 0] [lrange $line 1 2] }

eco_open

# Recovery: the worst endpoint first. A delay cell becomes a plain buffer if every hold and removal check through it
# keeps the hold margin at fast in both modes once its delay is gone; what that gains at slow counts for every
# endpoint whose path holds it. In shift, the delay taken off a path that holds the cell counts against its slack.
# The cell keeps its nets: the resizer's buffer removal merges the two nets' global routes, which stops (GRT-0703)
# on routes read back from the routed database's guides.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set swapped {}
set gained {}
set shift_lost {}
foreach line $recovery {
  lassign $line pin slack cells
  set need [expr {$recovery_margin - $slack - ([dict exists $gained $pin] ? [dict get $gained $pin] : 0.0)}]
  foreach entry $cells {
    if {$need <= 0} break
    lassign $entry name slow_delay
    if {[dict exists $swapped $name]} continue
    set out_pin [get_pins -quiet $name/X]
    set in_pin [get_pins -quiet $name/A]
    if {$out_pin eq "" || $in_pin eq ""} continue
    set fast_slack [get_property $out_pin slack_min]
    set fast_delay [expr {[get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise]}]
    if {$fast_slack eq "" || $fast_slack - $fast_delay < $hold_margin} {
      puts [format "recovery %s: %s kept, hold slack %s ns here less its %.3f ns" $pin $name $fast_slack $fast_delay]
      continue
    }
    if {[dict exists $shift_cells $name]} {
      lassign [dict get $shift_cells $name] shift_slack shift_delay
      set lost [expr {[dict exists $shift_lost $name] ? [dict get $shift_lost $name] : 0.0}]
      if {$shift_slack - $lost - $shift_delay < $hold_margin} {
        puts [format "recovery %s: %s kept, hold slack in shift %.3f ns less %.3f ns taken off and its %.3f ns" \
          $pin $name $shift_slack $lost $shift_delay]
        continue
      }
    } else {
      set shift_delay 0.0
    }
    set inst [$block findInst $name]
    set before [[$inst getMaster] getName]
    $inst swapMaster $buffer_master
    set now_delay [expr {[get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise]}]
    # The gain at slow in the ratio that this corner reads.
    set slow_gain [expr {$slow_delay * (1.0 - $now_delay / $fast_delay)}]
    dict set swapped $name $slow_gain
    puts [format "recovery %s: %s %s to %s, %.3f to %.3f ns here, about %.3f ns gained at slow, hold slack %.3f ns before" \
      $pin $name $before [$buffer_master getName] $fast_delay $now_delay $slow_gain $fast_slack]
    set shift_delay [expr {$shift_delay * (1.0 - $now_delay / $fast_delay)}]
    set slow_delay $slow_gain
    set sharing {}
    foreach other $recovery {
      lassign $other other_pin - other_cells
      if {[lsearch -exact -index 0 $other_cells $name] < 0} continue
      dict set gained $other_pin [expr {([dict exists $gained $other_pin] ? [dict get $gained $other_pin] : 0.0) + $slow_delay}]
      foreach entry $other_cells { dict set sharing [lindex $entry 0] 1 }
    }
    foreach other [dict keys $sharing] {
      dict set shift_lost $other [expr {([dict exists $shift_lost $other] ? [dict get $shift_lost $other] : 0.0) + $shift_delay}]
    }
    set need [expr {$need - $slow_delay}]
  }
  if {$need > 0} { puts [format "recovery %s: %.3f ns still short of the margin" $pin $need] }
}

# Shift removal: one delay cell at each pin, the smallest that covers the gap to the margin, where the pin's setup
# or recovery slack at slow in the functional mode keeps the recovery margin after the cell's delay there.
set inserted 0
foreach line $shift {
  lassign $line name slack
  set pin [get_pins $name]
  set gap [expr {$shift_removal_margin - $slack}]
  lassign [lindex $hold_cells end] - slow_delay cell
  foreach entry $hold_cells {
    if {[lindex $entry 0] >= $gap + 0.01} { lassign $entry - slow_delay cell; break }
  }
  set slow_slack [dict get $shift_slow $name]
  if {$slow_slack - $slow_delay < $recovery_margin} {
    puts [format "shift removal %s: %.3f ns, left as it is: %.3f ns of slack at slow" $name $slack $slow_slack]
    continue
  }
  set box [[sta::sta_to_db_pin $pin] getBBox]
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name shift_removal$inserted -net_name shift_removal$inserted
  puts [format "shift removal %s: %.3f ns, a %s at its pin" $name $slack $cell]
  incr inserted
}
puts "reset repair: [dict size $swapped] delay cells on recovery paths made buffers, $inserted delay cells for shift removal"
report_corner_stage eco_reset_repaired

eco_close eco_reset {}
write_db $out/eco_reset.odb
