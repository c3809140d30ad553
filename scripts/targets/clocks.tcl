source [file dirname [info script]]/load_level.tcl
source [file dirname [info script]]/clock_figures.tcl

set clocks [setting CLOCKS]
# The clock root registers (the clock generator's and the core reset request's) are counted in their domain and
# also listed by name.
set source_cells [setting SOURCE_CELLS {u_clock_gen/* u_reset_ctrl/u_core_request/* u_reset_ctrl/stop_age*}]

set sinks [clock_sinks]
set index [index_sinks $sinks]
puts "sinks [llength $sinks], with a clock [dict size [dict get $index names]]"
foreach pin $sinks {
  if {![dict exists $index names [get_full_name $pin]]} { puts "  no clock at [get_full_name $pin]" }
}

set failures [clock_targets $index $clocks $source_cells $level]
if {$failures} {
  puts "CLOCK TARGETS FAILED: $failures"
  exit 1
}
puts "CLOCK TARGETS PASSED"
