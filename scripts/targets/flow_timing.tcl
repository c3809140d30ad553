source [file dirname [info script]]/common.tcl

set corner [setting CORNERS]
if {[llength $corner] != 1} {
  puts "FAIL CORNERS must name one corner, not \"$corner\""
  exit 2
}
set slacks_out [setting SLACKS_OUT]
file delete $slacks_out
set database [readable [setting DATABASE]]
set sdc [readable [setting SDC]]
set clocks [setting CLOCKS]
setting FLOW_DIR
setting OUT_DIR

# DESIGN
# The flow's setup reads the kit's views and the partition's at the corners named in CORNERS, here only one:
# with two in a session the timer mixes them in the divided clocks' latency.
if {[catch {
  source $::env(FLOW_DIR)/drx_top/setup.tcl
  source $::env(FLOW_DIR)/lib/report.tcl
  source $::env(FLOW_DIR)/lib/extract.tcl
} error]} {
  puts "FAIL flow setup at $corner: $error"
  exit 2
}
read_db $database
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
  puts "FAIL constraints $sdc: $error"
  exit 2
}
set_propagated_clock [all_clocks]
set_layers

# EXTRACTION
# OUT_DIR takes the SPEF files, which would otherwise overwrite the flow's own next to the database.
file mkdir $out
if {[catch {extract_corners final} error]} {
  puts "FAIL extraction at $corner: $error"
  exit 2
}
set spef [readable $out/final_$corner.spef]

# SLACK PER CLOCK
set lines [list "# corner $corner database $database sdc $sdc spef $spef"]
set failures 0
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "FAIL clock $clock is not in $sdc"
    incr failures
    continue
  }
  if {$clock ni [sta::path_group_names]} {
    puts "FAIL clock $clock has no path group at $corner"
    incr failures
    continue
  }
  lassign [clock_slack $clock $corner max] setup -
  lassign [clock_slack $clock $corner min] hold -
  foreach check {setup hold} value [list $setup $hold] {
    if {$value eq ""} {
      puts "FAIL clock $clock has no $check path at $corner"
      incr failures
    }
  }
  if {$setup eq "" || $hold eq ""} continue
  set period [get_property [get_clocks $clock] period]
  lappend lines [format "%s %.3f %.3f %.3f" $clock $period $setup $hold]
  puts [format "INFO %s %s period %.3f setup %+.3f hold %+.3f" $corner $clock $period $setup $hold]
}
if {$failures} {
  puts "FLOW TIMING FAILED: $failures"
  exit 1
}

set file [open $slacks_out w]
puts $file [join $lines \n]
close $file
puts "PASS flow_timing_$corner written to $slacks_out"
