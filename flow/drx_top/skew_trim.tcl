# CLOCK SKEW ON THE ROUTED TREE
# The tree stage trims its leaves on placement estimates (flow/drx_top/clock.tcl, LEAF TRIM). Routed and extracted,
# top_route_17's trimmed and untrimmed leaves of one clock stood up to 1.0 ns apart: skew within clk_h 1.035 ns
# and within clk_q 0.939 ns against 0.8 (runs/main_line_build.rst). Here each divided clock is timed on the routed
# tree, with sign-off's extraction at the slow corner, and its sinks (the top's register and SRAM clock pins, less
# the clock root's registers) are brought into a window of skew_window ns that also holds the partitions' registers,
# each counted at its pin's arrival plus the shortest and the longest insertion of the partition's view:
# - Where sinks that no leaf trim cell delays arrive after the window, the register tree starts earlier: delay
#   buffers that the tree builder chained at its root, above those sinks and above no partition pin, are removed.
# - A leaf trim delay cell above sinks that arrive after the window steps down to the next smaller delay cell,
#   as long as none of its sinks then arrives before the window.
# - A leaf driver whose sinks arrive before the window takes a bigger trim cell where one drives it alone, or else
#   a delay cell at its input, grown from the smallest until its sinks stand skew_margin ns inside the window, as
#   long as none of its sinks then arrives after the window.
# Each step is timed before the next. A swapped cell keeps its nets and their extraction. A new delay cell stands
# at the leaf driver's input pin, so its one new net is a few microns long and is timed without extraction; a net
# that a removed buffer joins is timed on the first part's extraction. Both are routed and extracted again by the
# stage, and the stage's closing report reads the result.

set skew_window 0.7
set skew_margin 0.1
set skew_clocks {clk_h clk_q}
set skew_steps {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The cells above a pin, nearest first, through buffers and delay cells, up to a clock gate, a mux or a port
proc skew_ancestors {iterm} {
  set names {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} break
    lappend names [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $names
}

# Sinks of one clock: {pin_name arrival} for the top's register and SRAM clock pins, less the clock root's
proc skew_sinks {clock} {
  set rows {}
  foreach pin [clock_sinks] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $cell] || !([string match sg13g2_* $cell] || [string match RM_IHPSG13* $cell])} continue
    if {[clock_root_register [string range $name 0 [expr {[string last / $name] - 1}]]]} continue
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} continue
    lappend rows [list $name $arrival]
  }
  return $rows
}

proc skew_arrival {pin_name} { return [get_property [get_pins $pin_name] arrival_max_rise] }

proc skew_range {pin_names} {
  set values [lmap name $pin_names {skew_arrival $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The partitions' registers of one clock: {earliest latest} from the pins' arrivals and the slow view's insertion
proc skew_partitions {clock} {
  set file [open $::env(BUILD_DIR)/drx_rx/drx_rx_final_slow.lib]
  set text [read $file]
  close $file
  foreach kind {min max} {
    if {![regexp "pin\\(\"$clock\"\\).*?${kind}_clock_tree_path.*?values\\(\"(\[0-9.\]+)\"\\)" $text - value]} {
      error "skew trim: no ${kind}_clock_tree_path for $clock in the partition's view"
    }
    set insertion($kind) $value
  }
  set early Inf
  set late -Inf
  foreach k {0 1 2 3} {
    set arrival [skew_arrival u_rx$k/$clock]
    set early [expr {min($early, $arrival + $insertion(min))}]
    set late [expr {max($late, $arrival + $insertion(max))}]
  }
  return [list $early $late]
}

proc skew_master_step {inst direction} {
  set index [lsearch -exact $::skew_steps [[$inst getMaster] getName]]
  if {$index < 0} { return "" }
  incr index $direction
  if {$index < 0 || $index >= [llength $::skew_steps]} { return "" }
  return [lindex $::skew_steps $index]
}

proc skew_swap {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Takes a buffer of one load out: the load joins the buffer's input net, which is returned.
proc skew_unbuffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  if {[llength $loads] != 1 || [llength [$out_net getBTerms]]} { error "skew trim: [$inst getName] drives more than one pin" }
  set load [lindex $loads 0]
  $load disconnect
  $load connect $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return $in_net
}

proc skew_trim {} {
  set block [ord::get_db_block]
  set moved {}
  set actions 0
  foreach clock $::skew_clocks {
    lassign [skew_partitions $clock] part_early part_late
    set rows [skew_sinks $clock]
    set names [lmap row $rows {lindex $row 0}]
    set ancestors {}
    set below {}
    foreach name $names {
      set list [skew_ancestors [sta::sta_to_db_pin [get_pins $name]]]
      dict set ancestors $name $list
      foreach inst $list { dict lappend below $inst $name }
    }
    set partition_cells {}
    foreach k {0 1 2 3} {
      foreach inst [skew_ancestors [[$block findInst u_rx$k] findITerm $clock]] { dict set partition_cells $inst 1 }
    }
    lassign [skew_range $names] early late
    # The window starts as late as the partitions' earliest registers allow and no later than the latest sinks
    # that no trim delays allow, less the window.
    set fixed_late -Inf
    foreach name $names {
      if {![llength [lsearch -all -glob [dict get $ancestors $name] leaf_trim*]]} {
        set fixed_late [expr {max($fixed_late, [skew_arrival $name])}]
      }
    }
    set start [expr {min($part_early, max($part_late, $fixed_late) - $::skew_window)}]
    set end [expr {$start + $::skew_window}]
    puts [format "skew trim %s: %d sinks %.3f to %.3f ns, partitions %.3f to %.3f ns, untrimmed latest %.3f ns, window %.3f to %.3f ns" \
      $clock [llength $names] $early $late $part_early $part_late $fixed_late $start $end]

    # ROOT DELAY BUFFERS
    if {$fixed_late > $end} {
      set late_fixed [lmap name $names {
        if {[skew_arrival $name] <= $end || [llength [lsearch -all -glob [dict get $ancestors $name] leaf_trim*]]} continue
        set name
      }]
      set common [dict get $ancestors [lindex $late_fixed 0]]
      foreach name $late_fixed {
        set list [dict get $ancestors $name]
        set kept {}
        foreach inst $common {
          if {[lsearch -exact $list $inst] >= 0} { lappend kept $inst }
        }
        set common $kept
      }
      set chain [lmap inst $common {
        if {![string match delaybuf_* $inst] || [dict exists $partition_cells $inst]} continue
        set inst
      }]
      # One is kept, and the earliest sinks below may not leave the window by more than a trim can make up.
      foreach inst [lrange $chain 0 end-1] {
        if {[tcl::mathfunc::max {*}[lmap name $late_fixed {skew_arrival $name}]] <= $end} break
        lappend moved [skew_unbuffer [$block findInst $inst]]
        foreach name [dict keys $ancestors] {
          dict set ancestors $name [lsearch -all -inline -not -exact [dict get $ancestors $name] $inst]
        }
        dict unset below $inst
        incr actions
        puts [format "skew trim %s: root delay buffer %s removed, latest untrimmed sink now %.3f ns" $clock $inst \
          [tcl::mathfunc::max {*}[lmap name $late_fixed {skew_arrival $name}]]]
      }
    }

    # LATE SINKS: leaf trim cells step down, the latest first
    set trims [lsort -unique [lmap name $names {
      set list [lsearch -all -inline -glob [dict get $ancestors $name] leaf_trim*]
      if {![llength $list]} continue
      set list
    }]]
    set trims [lsort -unique [concat {*}$trims]]
    set order [lsort -real -decreasing -index 1 [lmap inst $trims {list $inst [lindex [skew_range [dict get $below $inst]] 1]}]]
    foreach entry $order {
      set inst [lindex $entry 0]
      set db_inst [$block findInst $inst]
      set sinks [dict get $below $inst]
      while {[lindex [skew_range $sinks] 1] > $end} {
        set from [[$db_inst getMaster] getName]
        set smaller [skew_master_step $db_inst -1]
        if {$smaller eq ""} break
        skew_swap $db_inst $smaller
        if {[lindex [skew_range $sinks] 0] < $start} {
          skew_swap $db_inst $from
          break
        }
        incr actions
        puts [format "skew trim %s: %s %s to %s, its %d sinks now %.3f to %.3f ns" $clock $inst $from $smaller \
          [llength $sinks] {*}[skew_range $sinks]]
      }
    }

    # EARLY SINKS: by leaf driver
    set leaves {}
    foreach name $names {
      set list [dict get $ancestors $name]
      if {![llength $list]} continue
      dict lappend leaves [lindex $list 0] $name
    }
    dict for {leaf sinks} $leaves {
      lassign [skew_range $sinks] leaf_early leaf_late
      if {$leaf_early >= $start} continue
      set db_leaf [$block findInst $leaf]
      set input [$db_leaf findITerm A]
      set above [skew_ancestors $input]
      set trim [lindex $above 0]
      set alone [expr {$trim ne "" && [string match leaf_trim* $trim]
        && [eco_net_loads [[[$block findInst $trim] findITerm X] getNet]] == 1}]
      # A trim cell that drives the leaf alone grows first.
      while {$alone && [lindex [skew_range $sinks] 0] < $start + $::skew_margin} {
        set db_trim [$block findInst $trim]
        set from [[$db_trim getMaster] getName]
        set bigger [skew_master_step $db_trim 1]
        if {$bigger eq ""} break
        skew_swap $db_trim $bigger
        if {[lindex [skew_range $sinks] 1] > $end} {
          skew_swap $db_trim $from
          break
        }
        incr actions
        puts [format "skew trim %s: %s %s to %s above %s, its %d sinks now %.3f to %.3f ns" $clock $trim $from \
          $bigger $leaf [llength $sinks] {*}[skew_range $sinks]]
      }
      # Then new delay cells at the leaf driver's input, each grown from the smallest until its sinks stand
      # skew_margin inside the window or the next size would take one past it.
      set added 0
      while {[lindex [skew_range $sinks] 0] < $start && $added < 3} {
        set box [$input getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        insert_buffer -buffer_cell [lindex $::skew_steps 0] -net [[$input getNet] getName] \
          -load_pins [list [get_pins $leaf/A]] -location $location -buffer_name skew_trim -net_name skew_trim
        set db_cell ""
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set db_cell [$iterm getInst] }
        }
        if {$db_cell eq "" || ![string match skew_trim* [$db_cell getName]]} { error "skew trim: no new delay cell at $leaf" }
        if {[lindex [skew_range $sinks] 1] > $end} {
          skew_unbuffer $db_cell
          break
        }
        while {[lindex [skew_range $sinks] 0] < $start + $::skew_margin} {
          set from [[$db_cell getMaster] getName]
          set bigger [skew_master_step $db_cell 1]
          if {$bigger eq ""} break
          skew_swap $db_cell $bigger
          if {[lindex [skew_range $sinks] 1] > $end} {
            skew_swap $db_cell $from
            break
          }
        }
        incr actions
        incr added
        puts [format "skew trim %s: %s (%s) at the input of %s, its %d sinks now %.3f to %.3f ns" $clock \
          [$db_cell getName] [[$db_cell getMaster] getName] $leaf [llength $sinks] {*}[skew_range $sinks]]
      }
    }
    set names [lmap row [skew_sinks $clock] {lindex $row 0}]
    lassign [skew_range $names] early late
    puts [format "skew trim %s: %d sinks now %.3f to %.3f ns, skew %.3f ns within the top, window %.3f to %.3f ns" \
      $clock [llength $names] $early $late [expr {$late - $early}] $start $end]
  }
  puts "skew trim: $actions steps"
  return $moved
}
