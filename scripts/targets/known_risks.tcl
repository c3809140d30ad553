source [file dirname [info script]]/load_flat.tcl
source [file dirname [info script]]/clock_figures.tcl

set rows_out [setting ROWS_OUT]
set source_cells [setting SOURCE_CELLS {u_clock_gen/* u_reset_ctrl/u_core_request/* u_reset_ctrl/stop_age*}]
file delete $rows_out
set rows {}

# PATH GROUPS
foreach problem $constraint_problems { fail "constraints: $problem" }
foreach clock {clk_core clk_h clk_q} {
  foreach side {max min} {
    if {![llength [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]]} {
      fail "known_risks: no [expr {$side eq "max" ? "setup" : "hold"}] path in group $clock"
    }
  }
}
if {$failures} {
  puts "KNOWN RISKS FAILED: $failures"
  exit 2
}

# INSERTION
# Late rising arrival at the register and SRAM clock pins, from the block's clock port. The clock generator's own
# registers and the core reset request's sit on the clock root and are listed apart.
set index [index_sinks [clock_sinks]]
set names [dict get $index names]
foreach clock [lsort [dict keys [dict get $index arrival]]] {
  set groups {}
  dict for {pin time} [dict get $index arrival $clock] {
    set group [expr {[source_sink $pin $source_cells] ? "$clock@source" : $clock}]
    dict lappend groups $group $time
  }
  dict for {group times} $groups {
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
    lappend rows [format "arrival %s %s %d %.3f %.3f %.3f" $corner $group [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
}

# DIVIDED CLOCK CROSSINGS
# Fast-to-slow hold and slow-to-fast setup: the worst register path of each, and the worst that ends on a
# functional data pin rather than a scan input.
set crossings {
  hold clk_core clk_h
  hold clk_core clk_q
  hold clk_h clk_q
  setup clk_q clk_core
  setup clk_h clk_core
  setup clk_q clk_h
}
set measured {}
foreach {check launch capture} $crossings {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set found [sink_paths $index $launch $capture $side]
  if {![llength $found]} {
    lappend rows "crossing $corner $check $launch $capture none"
    continue
  }
  set functional ""
  foreach path_end $found {
    if {![regexp {/SC[DE]$} [get_full_name [$path_end pin]]]} {
      set functional $path_end
      break
    }
  }
  set taken {}
  foreach kind {all functional} path_end [list [lindex $found 0] $functional] {
    if {$path_end eq ""} continue
    lappend taken [list $kind [ns [$path_end slack]] [ns [$path_end target_clk_delay]] [path_start $path_end $names] \
      [$path_end pin]]
  }
  # The launch arrival is read only now: a pin's arrival query ends the path ends above.
  foreach item $taken {
    lassign $item kind slack capture_arrival start end
    lappend measured [list crossing $kind $check $launch $capture $slack [get_property $start arrival_${side}_rise] \
      $capture_arrival $start $end $side]
  }
}

# ONE-CYCLE HOPS AROUND THE NOTCH
# The swap register drives every partition's mtx_swap, and each partition's psum outputs reach the adder's input
# registers, both on clk_h. The wires are the top's nets along the setup path.
proc top_nets {path_end names} {
  set nets {}
  foreach pin [[$path_end path] pins] {
    if {[dict exists $names [get_full_name $pin]]} break
    set instance [instance_of [get_full_name $pin]]
    if {[string match {u_rx[0-9]/*} $instance] || $instance eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {$name ni $nets} { lappend nets $name }
  }
  return [lreverse $nets]
}

set hops {}
foreach k {0 1 2 3} {
  lappend hops swap u_rx$k [get_pins -quiet u_rx$k/mtx_swap] {u_bank_writer/*} {u_rx[0-9]/*}
  lappend hops psum u_rx$k [get_pins -quiet u_rx$k/psum_*] {u_rx[0-9]/*} {u_psum_add/in_psum_*}
}
# A path end lives only until the next search, so its figures are taken at once.
foreach {hop partition through start_pattern end_pattern} $hops {
  if {$through eq ""} {
    fail "known_risks: $partition has no $hop pins"
    continue
  }
  set worst {}
  foreach side {max min} {
    foreach path_end [find_timing_paths -through $through -path_delay $side -group_path_count 10000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set start [path_start $path_end $names]
      if {$start eq "" || [regexp {/SC[DE]$} [get_full_name [$path_end pin]]]} continue
      if {![string match $start_pattern [instance_of [get_full_name $start]]]
          || ![string match $end_pattern [instance_of [get_full_name [$path_end pin]]]]} continue
      dict set worst $side [list [ns [$path_end slack]] $start [$path_end pin] [top_nets $path_end $names]]
      break
    }
    if {![dict exists $worst $side]} {
      fail "known_risks: no [expr {$side eq "max" ? "setup" : "hold"}] path for the $hop hop of $partition"
    }
  }
  if {[dict size $worst] < 2} continue
  lassign [dict get $worst max] setup start end nets
  lappend measured [list hop $hop $partition $setup [lindex [dict get $worst min] 0] $start $end [join $nets ,]]
}

if {$failures} {
  puts "KNOWN RISKS FAILED: $failures"
  exit 2
}

# SKEW
# Read last, since path_skews sets the clock uncertainty to zero.
set paths {}
foreach item $measured {
  if {[lindex $item 0] eq "crossing"} { lappend paths [lrange $item 8 10] }
}
if {[catch {path_skews $paths} skews]} {
  puts "FAIL known_risks: skew: $skews"
  exit 2
}

# ROWS
set position 0
foreach item $measured {
  if {[lindex $item 0] eq "crossing"} {
    lassign $item - kind check launch capture slack launch_arrival capture_arrival start end
    lassign [lindex $skews $position] skew credit
    incr position
    lappend rows [format "crossing %s %s %s %s %s %.3f %.3f %.3f %.3f %.3f %s %s" $corner $check $launch $capture \
      $kind $slack $launch_arrival $capture_arrival $skew $credit [get_full_name $start] [get_full_name $end]]
  } else {
    lassign $item - hop partition setup hold start end nets
    lappend rows [format "hop %s %s %s %.3f %.3f %s %s %s" $corner $hop $partition $setup $hold \
      [get_full_name $start] [get_full_name $end] $nets]
  }
}
set out [open $rows_out w]
puts $out "# design $design mode $mode corner $corner netlist $netlist spef $spef sdc $sdc"
dict for {instance block_spef} $block_spefs { puts $out "# block $instance spef $block_spef" }
foreach row $rows {
  puts $row
  puts $out $row
}
close $out
puts "KNOWN RISKS MEASURED: $rows_out"
