source [file dirname [info script]]/load_flat.tcl
source [file dirname [info script]]/clock_figures.tcl
source [file dirname [info script]]/path_groups.tcl

set clocks [setting CLOCKS]
set pairs_out [setting PAIRS_OUT]
set groups_out [setting GROUPS_OUT none]
set source_cells [setting SOURCE_CELLS {u_clock_gen/* u_reset_ctrl/u_core_request/* u_reset_ctrl/stop_age*}]
foreach problem $constraint_problems { fail "constraints: $problem" }

# SLACK PER PATH GROUP
set rows [group_slacks]
if {$groups_out ne "none"} { write_group_slacks $groups_out flat_$mode $corner $rows }
set verdicts {}
foreach row $rows {
  lassign $row group setup setup_total - hold hold_total -
  foreach kind {setup hold} worst [list $setup $hold] total [list $setup_total $hold_total] {
    if {$worst eq ""} continue
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    lappend verdicts [format "%s flat_%s_%s_%s_%s %.3f ns (TNS %.3f ns)" $verdict $mode $corner $kind \
      [string map {" " _} $group] $worst $total]
  }
}
if {![llength $rows]} { fail "no timed path in $design" }

# CLOCK FIGURES
# Functional mode only: in shift every sink runs on clk_core.
set sinks [clock_sinks]
set index [index_sinks $sinks]
if {$mode eq "func" && $corner eq "slow"} {
  incr failures [clock_targets $index $clocks $source_cells flat]
}

# CLOCK PAIRS
# Worst register-to-register setup and hold path for each launch and capture clock, with the slack as
# constrained, then its skew, read with no uncertainty.
set names [dict get $index names]
set pairs {}
set paths {}
foreach launch $clocks {
  foreach capture $clocks {
    foreach side {max min} {
      set path_end [lindex [sink_paths $index $launch $capture $side] 0]
      if {$path_end eq ""} continue
      dict set pairs [list $launch $capture $side] [list [ns [$path_end slack]] \
        [get_full_name [path_start $path_end $names]] [get_full_name [$path_end pin]]]
      lappend paths [list [path_start $path_end $names] [$path_end pin] $side]
    }
  }
}
if {[catch {path_skews $paths} skews]} {
  fail "skew: $skews"
  set skews {}
}
set out [open $pairs_out w]
puts $out "# design $design mode $mode corner $corner netlist $netlist spef $spef"
dict for {instance block_spef} $block_spefs { puts $out "# block $instance spef $block_spef" }
puts "\nlaunch     capture   check   slack    skew  credit  path"
foreach key [dict keys $pairs] skew $skews {
  lassign $key launch capture side
  lassign [dict get $pairs $key] slack start end
  lassign $skew value credit
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts [format "%-10s %-9s %-5s %7.3f %7.3f %7.3f  %s -> %s" $launch $capture $check $slack $value $credit $start $end]
  puts $out [format "pair %s %s %s %s %s %.3f %.3f %.3f %s %s" $mode $corner $launch $capture $check $slack $value \
    $credit $start $end]
}
close $out

puts ""
foreach line $verdicts { puts $line }
if {$failures} {
  puts "FLAT TIMING FAILED: $failures"
  exit 1
}
puts "FLAT TIMING PASSED"
