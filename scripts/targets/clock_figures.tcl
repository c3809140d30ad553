# Clock figures shared by the level and flat sessions. Plain OpenSTA commands only, so that sta and openroad
# both run them. Times are in ns.

proc ns {seconds} { expr {$seconds * 1e9} }

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Whether a sink pin belongs to the clock root's own registers, given as a list of instance patterns
proc source_sink {pin_name source_cells} {
  foreach pattern $source_cells {
    if {[string match $pattern [instance_of $pin_name]]} { return 1 }
  }
  return 0
}

# SINKS
# Register clock pins and the SRAMs' clock pins, on the kit's cells only: clock gates are part of the tree, and a
# hardened block's clock pins lead to a tree of its own.
proc clock_sinks {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_* $cell] && ![string match *lgcp* $cell]} { dict set pins [get_full_name $pin] $pin }
  }
  foreach pin [get_pins -quiet -hierarchical */*_CLK -filter "direction == input"] {
    if {[regexp {/[AB]_CLK$} [get_full_name $pin]]
        && [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# The late rising arrival at each sink, counted from its clock's own edge, indexed four ways:
# arrival by clock and pin name, pin objects by clock, and the sink pins and instances by name.
proc index_sinks {sinks} {
  set arrival {}
  set objects {}
  set names {}
  set instances {}
  foreach pin $sinks {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} continue
    set name [get_full_name $pin]
    foreach clock [get_property $pin clocks] {
      dict set arrival [get_full_name $clock] $name $time
      dict lappend objects [get_full_name $clock] $pin
    }
    dict set names $name 1
    dict set instances [instance_of $name] 1
  }
  return [dict create arrival $arrival objects $objects names $names instances $instances]
}

# PATHS BETWEEN SINKS
# The pins of an expanded path run from the endpoint back through the launch clock's tree, so the launching
# sink is the first clock sink met on the way back.
proc path_start {path_end names} {
  foreach pin [[$path_end path] pins] {
    if {[dict exists $names [get_full_name $pin]]} { return $pin }
  }
  return ""
}

# Worst path of each endpoint from the sinks of one clock to the registers and SRAMs of another. Only setup and
# hold checks count, so port paths, resets and set_max_delay bounds stay out.
proc sink_paths {index launch capture side {count 100000}} {
  if {![dict exists $index objects $launch]} { return {} }
  set role [expr {$side eq "max" ? "setup" : "hold"}]
  set found {}
  foreach path_end [find_timing_paths -from [dict get $index objects $launch] -to [get_clocks $capture] \
      -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end check_role] ne $role} continue
    if {![dict exists $index instances [instance_of [get_full_name [$path_end pin]]]]} continue
    if {[path_start $path_end [dict get $index names]] eq ""} continue
    lappend found $path_end
  }
  return $found
}

# SKEW AT CROSSINGS
# Late arrival at the capture clock pin less that at the launch clock pin, for the worst setup and the worst
# hold path of every endpoint: {launch_pin capture_pin skew}. Both arrivals carry the same late derate, so the
# shared part of the two trees cancels.
proc crossing_skews {index launch capture} {
  set names [dict get $index names]
  set found {}
  foreach side {max min} {
    foreach path_end [sink_paths $index $launch $capture $side] {
      set start [get_full_name [path_start $path_end $names]]
      set end [get_full_name [[$path_end target_clk_path] pin]]
      set skew [expr {[dict get $index arrival $capture $end] - [dict get $index arrival $launch $start]}]
      dict set found [list $start $end] $skew
    }
  }
  set rows {}
  dict for {pair skew} $found { lappend rows [list {*}$pair $skew] }
  return $rows
}

# SKEW ON A CHECKED PATH
# Signed skew of the worst path from one sink to an endpoint, capture minus launch with the common path's
# pessimism removed: {skew credit}. The capture arrival is the check's target clock delay, the launch arrival the
# sink's own, each with the derate of the check. clk_skew leaves a generated launch clock's insertion (the
# divider's) out of the launch side while the capture side keeps it, so it gives the skew only where clk_core
# launches. It still gives the credit, with removal on and off, since that difference cancels. clk_skew
# subtracts the uncertainty, which is therefore set to zero first (this changes the session's slacks).
proc path_skews {paths} {
  set_clock_uncertainty 0 [all_clocks]
  set with {}
  foreach path $paths {
    lassign $path start end side
    set path_end [lindex [find_timing_paths -from $start -to $end -path_delay $side] 0]
    if {$path_end eq ""} { error "no path from [get_full_name $start] to [get_full_name $end]" }
    lappend with [list [ns [$path_end clk_skew]] [ns [$path_end target_clk_delay]]]
  }
  sta::set_crpr_enabled 0
  set credits {}
  foreach path $paths item $with {
    lassign $path start end side
    set path_end [lindex [find_timing_paths -from $start -to $end -path_delay $side] 0]
    if {$path_end eq ""} { error "no path from [get_full_name $start] to [get_full_name $end]" }
    lappend credits [expr {[ns [$path_end clk_skew]] - [lindex $item 0]}]
  }
  sta::set_crpr_enabled 1
  # A pin's arrival query ends the path ends of the last search, so the launch arrivals are read last.
  set result {}
  foreach path $paths item $with credit $credits {
    lassign $path start end side
    set skew [expr {[lindex $item 1] - [get_property $start arrival_${side}_rise]}]
    lappend result [list [expr {$side eq "max" ? $skew + $credit : $skew - $credit}] $credit]
  }
  return $result
}

# CLOCK TARGETS
# Insertion and skew per domain, and skew at the clk_core crossings, judged on every sink and every crossing path.
# The clock root's own registers (source_cells: the clock generator's and the core reset request's) are also
# listed by name, with the figures that the balanced trees give without them. Returns the number of misses.
proc spread {times} {
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list $early $late [expr {$late - $early}]]
}

proc clock_targets {index clocks source_cells prefix} {
  set insertion_limits {clk_core 5.1 clk_h 5.6 clk_q 5.6}
  set skew_limit 0.8
  set crossing_limit 0.5
  set failures 0

  puts "\nclock       sinks  earliest   latest     skew  (ns, late arrival from the port)"
  set figures {}
  set tree_skews {}
  foreach clock $clocks {
    if {![dict exists $index arrival $clock]} {
      puts "FAIL ${prefix}_clock_$clock has no sinks"
      incr failures
      continue
    }
    set times {}
    set tree {}
    set root {}
    dict for {pin time} [dict get $index arrival $clock] {
      lappend times $time
      if {[source_sink $pin $source_cells]} {
        lappend root [list $pin $time]
      } else {
        lappend tree $time
      }
    }
    lassign [spread $times] early late skew
    dict set figures $clock [list $early $late]
    puts [format "%-10s %6d  %7.3f  %7.3f  %7.3f" $clock [llength $times] $early $late $skew]
    if {[llength $root] && [llength $tree]} {
      lassign [spread $tree] tree_early tree_late tree_skew
      dict set tree_skews $clock $tree_skew
      puts [format "  without the %d root registers %6d  %7.3f  %7.3f  %7.3f" [llength $root] [llength $tree] \
        $tree_early $tree_late $tree_skew]
      foreach item [lsort -real -index 1 $root] { puts [format "    root  %-50s %7.3f" {*}$item] }
    }
  }

  puts "\nlaunch     capture    pairs  skew min  skew max  worst pair"
  set crossing {}
  set tree_crossing {}
  set root_crossing 0
  foreach {launch capture} {clk_core clk_h clk_h clk_core clk_core clk_q clk_q clk_core} {
    if {$launch ni $clocks || $capture ni $clocks} continue
    set rows [crossing_skews $index $launch $capture]
    if {![llength $rows]} {
      puts [format "%-10s %-9s %6d" $launch $capture 0]
      continue
    }
    set skews [lmap row $rows {lindex $row 2}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 2])}] $row}]] 0 1]
    puts [format "%-10s %-9s %6d  %8.3f  %8.3f  %s -> %s" $launch $capture [llength $rows] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [lindex $worst 0] [lindex $worst 1]]
    set divided [expr {$launch eq "clk_core" ? $capture : $launch}]
    dict lappend crossing $divided {*}[lmap skew $skews {expr {abs($skew)}}]
    foreach row $rows {
      if {[source_sink [lindex $row 0] $source_cells] || [source_sink [lindex $row 1] $source_cells]} {
        puts [format "    root  %s -> %s %7.3f" {*}$row]
        set root_crossing 1
      } else {
        dict lappend tree_crossing $divided [expr {abs([lindex $row 2])}]
      }
    }
  }

  puts ""
  set judged {}
  foreach clock $clocks {
    if {![dict exists $figures $clock]} continue
    lassign [dict get $figures $clock] early late
    if {[dict exists $insertion_limits $clock]} {
      lappend judged insertion_$clock $late [dict get $insertion_limits $clock]
    }
    lappend judged skew_$clock [expr {$late - $early}] $skew_limit
  }
  foreach divided {clk_h clk_q} {
    if {"clk_core" ni $clocks || $divided ni $clocks} continue
    if {![dict exists $crossing $divided]} {
      puts "NONE ${prefix}_crossing_skew_$divided: no register path between clk_core and $divided here"
      continue
    }
    lappend judged crossing_skew_$divided [tcl::mathfunc::max {*}[dict get $crossing $divided]] $crossing_limit
  }
  foreach {key value limit} $judged {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %s_%s %.3f ns (limit %.1f ns)" $verdict $prefix $key $value $limit]
  }
  dict for {clock skew} $tree_skews {
    puts [format "INFO %s_skew_%s without the root registers %.3f ns" $prefix $clock $skew]
  }
  if {!$root_crossing} { set tree_crossing {} }
  dict for {divided values} $tree_crossing {
    puts [format "INFO %s_crossing_skew_%s without the root registers %.3f ns" $prefix $divided \
      [tcl::mathfunc::max {*}$values]]
  }
  return $failures
}
