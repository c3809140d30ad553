# Slew, capacitance and fanout of one level at one corner in one mode, against Liberty's limits and the SDC's, the
# SDC's limit on clock paths among them (set_max_transition -clock_path), with the flow's sign-off extraction.
# Every pin over a limit is listed; the run fails on any, and on a report line that it cannot read.
# Settings: DATABASE, SPEF, SDC, CORNER, LEVEL, MODE, BLOCK_LIBS (the partition's views at the top).
source [file dirname [info script]]/load_level.tcl

set mode [setting MODE]
set name electrical_${level}_${mode}_$corner

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]

set section ""
set misses {}
set seen {}
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  switch -regexp -- $line {
    {^\s*max slew\s*$} { set section slew; continue }
    {^\s*max capacitance\s*$} { set section capacitance; continue }
    {^\s*max fanout\s*$} { set section fanout; continue }
  }
  if {[string match *VIOLATED* $line]} {
    # pin, limit, value, slack, (VIOLATED); the fanout report leaves the slack out (top_route_27's route stage:
    # "u_covariance/r_re_data[11]$_DFF_P_/Q 8 9 (VIOLATED)")
    set count [expr {$section eq "fanout" ? "4 5" : "5"}]
    if {$section eq "" || [llength $words] ni $count || ![string is double -strict [lindex $words 1]] ||
        ![string is double -strict [lindex $words 2]]} {
      puts "FAIL $name: report line $line_number not read: $line"
      exit 2
    }
    lassign $words pin limit value
    set kind data
    set pins [get_pins -quiet $pin]
    if {$pins eq ""} { set pins [get_ports -quiet $pin] }
    if {$pins eq ""} {
      puts "FAIL $name: report line $line_number names no pin or port: $line"
      exit 2
    }
    if {[get_pins -quiet $pin] ne "" && [sta::is_clock $pins]} { set kind clock }
    lappend misses [list $section $pin $limit $value $kind]
    dict set seen $section,$pin 1
  }
}

# CLOCK PATHS
# The timer's check report leaves out the SDC's limit on clock paths (set_max_transition -clock_path): on
# rx_route_10's placed tree it listed none, where the clk_q root buffer's input read 0.49 ns against the SDC's 0.2.
# The limits are read from the SDC's text, and every clock pin of a limited clock is held to them here.
set file [open $sdc]
set sdc_text [read $file]
close $file
set clock_limits {}
set line_number 0
foreach line [split $sdc_text "\n"] {
  incr line_number
  if {![regexp {^\s*set_max_transition\M} $line]} continue
  if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+(\[.*\])\s*$} $line - value objects]} {
    puts "FAIL $name: $sdc:$line_number not read: $line"
    exit 2
  }
  foreach clock [eval [string range $objects 1 end-1]] {
    set clock_name [get_full_name $clock]
    if {![dict exists $clock_limits $clock_name] || $value < [dict get $clock_limits $clock_name]} {
      dict set clock_limits $clock_name $value
    }
  }
}
set clock_pins 0
foreach pin [get_pins *] {
  if {![sta::is_clock $pin]} continue
  set limit ""
  foreach clock [get_property $pin clocks] {
    set clock_name [get_full_name $clock]
    if {[dict exists $clock_limits $clock_name] && ($limit eq "" || [dict get $clock_limits $clock_name] < $limit)} {
      set limit [dict get $clock_limits $clock_name]
    }
  }
  if {$limit eq ""} continue
  incr clock_pins
  set value [get_property $pin slew_max]
  if {$value eq ""} {
    puts "FAIL $name: no slew at [get_full_name $pin]"
    exit 2
  }
  if {$value > $limit && ![dict exists $seen slew,[get_full_name $pin]]} {
    lappend misses [list slew [get_full_name $pin] $limit $value clock]
  }
}
if {[dict size $clock_limits] && !$clock_pins} {
  puts "FAIL $name: the SDC limits the clock paths of [dict keys $clock_limits], and no pin is on them"
  exit 2
}
puts "clock-path limits [expr {[dict size $clock_limits] ? $clock_limits : {none}}] on $clock_pins pins"

puts "level $level  mode $mode  corner $corner  sdc $sdc"
if {![llength $misses]} {
  puts "PASS $name: no pin over its slew, capacitance or fanout limit"
  exit 0
}
set counts {}
foreach miss $misses {
  lassign $miss section pin limit value kind
  dict incr counts $section
  if {$kind eq "clock"} { dict incr counts clock_$section }
  puts [format "INFO %s %s %s %.4f (at most %.4f)%s" $name $section $pin $value $limit \
    [expr {$kind eq "clock" ? " on a clock path" : ""}]]
}
set summary {}
foreach section {slew capacitance fanout} {
  if {![dict exists $counts $section]} continue
  set part "[dict get $counts $section] over $section"
  if {[dict exists $counts clock_$section]} { append part " ([dict get $counts clock_$section] on clock paths)" }
  lappend summary $part
}
# The worst miss is the one furthest over its limit, as a ratio.
set worst ""
foreach miss $misses {
  lassign $miss section pin limit value
  set ratio [expr {$limit > 0 ? $value / $limit : 1e9}]
  if {$worst eq "" || $ratio > [lindex $worst 0]} { set worst [list $ratio $section $pin $limit $value] }
}
lassign $worst - section pin limit value
puts [format "FAIL %s: %s; worst %s %s %.4f (at most %.4f)" $name [join $summary ", "] $section $pin $value $limit]
exit 1
