# Clock arrival from the clk_core port at each group of sinks of the top, at one corner: the latency table of the
# specification's clock plan. Writes one line per group to OUTPUT: group, sinks, earliest, mean and latest in ns.
source [file dirname [info script]]/load_level.tcl
source [file dirname [info script]]/clock_figures.tcl

set output [setting OUTPUT]
set partition_lib [setting PARTITION_LIB]

# A partition's registers count at its clock pin's arrival plus its own insertion from its view.
set file [open [readable $partition_lib]]
set view [read $file]
close $file
proc partition_insertion {clock} {
  if {![regexp "pin\\(\"$clock\"\\).*?max_clock_tree_path.*?values\\(\"(\[0-9.\]+)\"\\)" $::view - value]} {
    puts "FAIL no max_clock_tree_path for $clock in $::partition_lib"
    exit 2
  }
  return $value
}

proc group_of {name clocks} {
  if {[string match u_clock_gen/divider_* $name]} { return "dividers" }
  if {[string match u_clock_gen/* $name]} { return "clock generator, SYNC capture (root)" }
  if {[string match u_reset_ctrl/core_reset_n* $name]} { return "core reset register" }
  if {[string match u_reset_ctrl/* $name] && "clk_core" in $clocks} { return "core reset request (root)" }
  if {[string match *_CLK $name]} { return "[lindex $clocks 0] SRAM clock pins" }
  return "[lindex $clocks 0] registers"
}

set groups {}
foreach pin [clock_sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    puts "FAIL no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  dict lappend groups [group_of [get_full_name $pin] $clocks] $arrival
}
foreach clock {clk_core clk_h clk_q} {
  foreach k {0 1 2 3} {
    set pin [get_pins u_rx$k/$clock]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups "$clock partition pins" $arrival
    dict lappend groups "$clock partition registers" [expr {$arrival + [partition_insertion $clock]}]
  }
}
foreach clock {clk_h clk_q} {
  dict lappend groups "$clock test mux output" [get_property [get_pins [expr {$clock in {clk_h clk_q} ? "u_clock_gen/u_${clock}_gate/u_cell/GCLK" : "u_clock_gen/u_${clock}_mux/u_cell/X"}]] arrival_max_rise]
}

set out [open $output w]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%s\t%d\t%.3f\t%.3f\t%.3f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  puts $line
  puts $out $line
}
close $out
