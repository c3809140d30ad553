# Flat clock arrivals of the top after the skew trim, with the partitions' netlists and extraction read at their
# instances' paths (as make flat-timing reads the final levels): for the top's own sinks and for each partition,
# the earliest and latest late arrival of each clock at slow in the functional mode, without the clock root
# registers. eco_balance.tcl reads them.
set targets $::env(TARGETS_SCRIPTS)
source $targets/load_flat.tcl
source $targets/clock_figures.tcl
foreach problem $constraint_problems { fail "constraints: $problem" }
if {$failures} { exit 1 }

set source_cells {u_clock_gen/* u_reset_ctrl/u_core_request/* u_reset_ctrl/stop_age*}
set index [index_sinks [clock_sinks]]
set figures {}
foreach clock {clk_core clk_h clk_q} {
  if {![dict exists $index arrival $clock]} { fail "no sinks of $clock" }
  dict for {pin time} [dict get $index arrival $clock] {
    if {[source_sink $pin $source_cells]} continue
    set owner top
    regexp {^(u_rx\d)/} $pin -> owner
    dict lappend figures [list $owner $clock] $time
  }
}
if {$failures} { exit 1 }

set out [open [setting FIGURES_OUT] w]
foreach key [lsort [dict keys $figures]] {
  lassign [spread [dict get $figures $key]] early late
  puts $out [format "%s %s %.4f %.4f %d" {*}$key $early $late [llength [dict get $figures $key]]]
  puts [format "%-6s %-9s earliest %.3f latest %.3f (%d sinks)" {*}$key $early $late [llength [dict get $figures $key]]]
}
close $out
