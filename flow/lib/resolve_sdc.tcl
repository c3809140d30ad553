# Procedures that write a session's constraints as standard SDC. The session has one corner loaded and has read
# the committed SDC after '::clock_tree_built' was set, so that each at_mean_arrival has chosen its register.

# SDC COMMANDS
# Every constraint command that the committed SDC runs must show in the written file.
set sdc_commands {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_sense
  set_clock_transition set_clock_uncertainty set_propagated_clock set_max_transition set_max_capacitance
  set_max_fanout set_timing_derate set_case_analysis set_disable_timing set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
  group_path set_data_check set_clock_gating_check set_sense set_operating_conditions set_wire_load_model}
set sdc_commands_run {}

proc record_sdc_command {command operation} {
  set name [lindex $command 0]
  if {$name ni $::sdc_commands_run} { lappend ::sdc_commands_run $name }
}

proc trace_sdc_commands {} {
  foreach command $::sdc_commands {
    trace add execution $command enter record_sdc_command
  }
}

# REFERENCE LATENCY
# The clock's arrival at the pin less the time of its edge, on the min or max side
proc reference_latency {pin_name clock_name edge side} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} { error "reference pin $pin_name is not a pin of the design" }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list $clock_name]} { error "reference pin $pin_name carries clocks {$clocks}, not $clock_name alone" }

  # A plain delay on a generated clock counts the clock's source latency, which the reference arrival holds already.
  set clock [get_clocks $clock_name]
  if {[get_property $clock is_generated]} {
    error "$clock_name is a generated clock: a plain delay can't stand for its reference pin $pin_name"
  }
  if {![get_property $clock is_propagated]} { error "$clock_name is not propagated, so $pin_name has no latency" }

  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "$clock_name has no $side arrival at $pin_name"
  }
  # Below an inverter the pin's rise comes from the clock's fall.
  if {($rise < $fall) != ($rise_time < $fall_time)} { error "$clock_name reaches $pin_name inverted" }
  return [expr {$edge eq "rise" ? $rise - $rise_time : $fall - $fall_time}]
}

# PORT DELAYS
# OpenSTA launches an input delay and captures an output delay at the reference pin's clock arrival, on the delay's
# own min or max side. Against the clock at the port, that latency is added to an input delay and taken off an
# output delay. One line of write_sdc with a reference pin becomes one plain line for each of min and max.
proc resolve_port_delay {line} {
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  if {![regexp $pattern $line -> command delay options pin_name objects]} { error "unexpected reference pin in: $line" }
  set clock_pattern {^-clock \[get_clocks \{([^\}]+)\}\]((?: -clock_fall| -rise| -fall| -min| -max| -add_delay)*)$}
  if {![regexp $clock_pattern $options -> clock_name flags]} {
    error "a plain delay can't express the options of: $line"
  }
  if {![regexp {^\[get_(ports|pins) \{[^\}]+\}\]$} $objects]} { error "unexpected objects in: $line" }

  set flags [regexp -all -inline {\S+} $flags]
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  set sides [lmap side {min max} { if {"-$side" ni $flags} continue; set side }]
  if {![llength $sides]} { set sides {min max} }
  set plain_flags [lmap flag $flags { if {$flag in {-min -max}} continue; set flag }]

  set lines {}
  foreach side $sides {
    set latency [reference_latency $pin_name $clock_name $edge $side]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    lappend lines [join [list $command [format %.4f $resolved] -clock "\[get_clocks {$clock_name}\]" -$side \
      {*}$plain_flags $objects]]
    dict set ::resolved_references [list $clock_name $pin_name] $side $latency
    puts [format "RESOLVED %s -%s %s: %.4f %s %.4f (%s) = %.4f" $command $side $objects $delay \
      [expr {$command eq "set_input_delay" ? "+" : "-"}] $latency $pin_name $resolved]
  }
  return $lines
}

# WRITER
proc write_resolved_sdc {file title} {
  set written $file.written
  write_sdc -no_timestamp $written
  set stream [open $written]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  file delete $written

  set ::resolved_references {}
  set body {}
  foreach line $lines {
    if {[string match "*-reference_pin*" $line]} {
      lappend body {*}[resolve_port_delay $line]
    } else {
      lappend body $line
    }
  }

  # CHECKS
  set text [join $body "\n"]
  foreach pattern {-reference_pin {^\s*source\s} at_mean_arrival mean_clock_arrival /opt/signoff} {
    if {[regexp -line -- $pattern $text]} { error "the resolved SDC still holds '$pattern'" }
  }
  foreach command $::sdc_commands_run {
    if {![regexp -line "^$command " $text]} { error "write_sdc dropped the committed SDC's $command" }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp -line "^create_(generated_)?clock -name $name " $text]} { error "write_sdc dropped clock $name" }
    if {[get_property $clock is_propagated]
        && ![regexp -line "^set_propagated_clock \\\[get_clocks \\{$name\\}\\\]$" $text]} {
      error "write_sdc dropped the propagation of clock $name"
    }
  }

  # OUTPUT
  set stream [open $file w]
  puts $stream "# $title"
  if {[dict size $::resolved_references]} {
    puts $stream "# Port delays that the committed SDC sets against a register's clock arrival are written against"
    puts $stream "# the clock at the port. That register's clock latency (ns) is added to each input delay and taken"
    puts $stream "# off each output delay, the min latency for -min and the max latency for -max."
    dict for {key sides} $::resolved_references {
      set latencies [join [lmap {side latency} $sides { format "%s %.4f" $side $latency }] ", "]
      puts $stream "#   [lindex $key 0] at [lindex $key 1]: $latencies"
    }
  }
  puts $stream $text
  close $stream
}

# PORT SLACKS
# Worst setup and hold slack of each port, against which a standalone reading of the written file is compared
proc write_port_slacks {file} {
  set stream [open $file w]
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output bidirect}} { lappend ports [list [get_full_name $port] $port] }
  }
  foreach port [lsort -dictionary -index 0 $ports] {
    lassign $port name object
    puts $stream [list $name [get_property $object slack_max] [get_property $object slack_min]]
  }
  close $stream
}
