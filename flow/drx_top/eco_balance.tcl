# Balance of the flat clock arrivals on the routed top, after the skew trim, timed with the sign-off extraction,
# one corner and one mode a session (STEP):
#   find    slow, func: extraction and netlist of the trimmed top for the flat step (eco_balance_flat.tcl), which
#           gives each partition's earliest and latest register arrival of each clock;
#   hold    fast, MODE func or shift: the worst hold slack at each partition's data inputs and outputs, and at the
#           data inputs and outputs of each of the top's registers and SRAMs;
#   repair  slow, func: first the top's late clk_q sinks, then the partitions' clock feeds, so that the flat skew
#           within clk_q meets SKEW_WINDOW while no partition's clk_core registers end later than the latest
#           clk_core sink before the stage (less CORE_MARGIN). The changed cells' nets are routed again.
#
# The repair's two parts:
#   late sinks  The goal for the top's latest clk_q sink is the window over the earliest clk_q register that any
#               partition can reach within that clk_core bound. A top sink later than the goal less LATE_MARGIN
#               is taken earlier on the tree stage's trim cells on its clock path, nearest the sink first: a trim
#               delay cell takes a faster master, or a trim buffer leaves the path. Below a trim buffer that leaves,
#               every branch without a late sink keeps its sinks nearest their arrival before and none later: its
#               first cell keeps its master or takes a slower one, or else a new cell after it drives its loads. A change stands
#               only where each sink that it moves keeps SETUP_MARGIN of setup slack at slow (or loses none) and
#               LATE_HOLD_MARGIN of hold slack at fast in both modes, the move at fast taken as FAST_RATIO of the
#               move at slow, and each cell that it slows or adds keeps its output slew at slow under SLEW_LIMIT.
#   feeds       Each partition's three clocks leave the top through their own gates, all fed from one clk_core
#               net, so a change on that feed moves the three alike and keeps the partition's crossings as they
#               are. The feed's cells change masters (faster or slower) so that the partition's earliest clk_q
#               register comes within SKEW_WINDOW of the top's latest clk_q sink, its latest clk_q register within
#               SKEW_WINDOW of the top's earliest, its clk_core registers stay under the clk_core bound and its
#               latest registers INSERTION_MARGIN under the specification's insertion limits; of the changes that
#               fit, the one nearest the middle of that range is taken, where the partition's hold slack at its
#               inputs (later clocks) or outputs (earlier clocks) keeps HOLD_MARGIN at fast and at slow, and its
#               setup slack on the other side SETUP_MARGIN.
#
# On top_route_24 flat timing read the skew within clk_q at 1.004 ns against the specification's 0.8: the partitions'
# earliest clk_q registers at 4.410 (u_rx1) to 4.599 ns (u_rx3), the top's latest sinks at 5.40 to 5.414 ns (the R
# memories, and bank writer registers beside u_rx3 at the end of 1 mm of clock wire behind three trim buffers).
# Each partition's clk_core registers end 0.31 to 0.35 ns after its earliest clk_q register, and u_rx3's at
# 4.948 ns were the latest flat clk_core sinks, so no feed delay alone brought every partition into the window
# without moving the latest clk_core sink later.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

set skew_window 0.75
set insertion_limits {clk_core 5.1 clk_h 5.6 clk_q 5.6}
set insertion_margin 0.03
set core_margin 0.02
set late_margin 0.03
set hold_margin 0.10
set setup_margin 0.10
# The late sinks' step moves the top's registers by estimates of a few hundredths of a ns at fast where it keeps
# a branch's arrival, and keeps less hold margin than the feeds' step
set late_hold_margin 0.05
# Trials on top_route_24's trimmed database moved the sinks at fast by 0.24 to 0.55 times their move at slow, 0.37
# for a trim buffer taken out; the flat timing of the routed result reads the hold that the ratio estimates.
set fast_ratio 0.5
# A cell that takes a slower master keeps its output slew at slow under this (the specification's clock slew limit
# of 0.15 ns holds at typical)
set slew_limit 0.15
set partitions {u_rx0 u_rx1 u_rx2 u_rx3}
set clocks {clk_core clk_h clk_q}

set step $::env(STEP)
set corner $::env(CORNERS)
set want [dict get {find slow hold fast repair slow} $step]
if {$corner ne $want} { error "eco_balance: step $step runs at $want, not at $corner" }
set mode [expr {$step eq "hold" ? $::env(MODE) : "func"}]

read_db $out/eco_skew.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "shift" ? "$::env(CONSTRAINTS_DIR)/drx_top_shift.sdc" : $sdc_func}]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

if {$step eq "find"} {
  extract_corners eco_balance_find
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/eco_balance_find.v
  exit
}
extract_corners eco_balance_${step}_$mode

# The worst slack over a partition's data pins: hold (min) or setup (max), at its inputs or outputs
proc pin_slack {partition direction check} {
  set worst ""
  foreach pin [get_pins $partition/* -filter "direction == $direction"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack > 1e10} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The same over a cell's data inputs or outputs
proc cell_slack {inst_name direction check} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == $direction"] {
    if {[sta::is_clock $pin]} continue
    set slack [get_property $pin slack_$check]
    if {$slack eq "" || $slack > 1e10} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The top's own sinks of a clock (of any clock if empty), registers and SRAM clock pins, without the clock root
# registers (as the flat figures count them)
proc top_sinks {clock} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match RM_IHPSG13* [$master getName]]} continue
    if {[clock_root_register [$inst getName]]} continue
    if {$clock ne "" && [lsearch -exact [lmap c [get_property $pin clocks] {get_full_name $c}] $clock] < 0} continue
    lappend sinks [get_full_name $pin]
  }
  return $sinks
}

if {$step eq "hold"} {
  set file [open $out/eco_balance_hold_$mode.txt w]
  foreach partition $partitions {
    set in_slack [pin_slack $partition input min]
    set out_slack [pin_slack $partition output min]
    puts $file [list partition $partition $in_slack $out_slack]
    puts [format "%s: worst hold slack at fast in %s: inputs %s, outputs %s ns" $partition $mode $in_slack $out_slack]
  }
  # In shift the dividers are bypassed and every register runs on the shift clock, so the sinks are written by pin.
  set count 0
  foreach name [top_sinks ""] {
    set inst_name [file dirname $name]
    puts $file [list sink $name [cell_slack $inst_name input min] [cell_slack $inst_name output min]]
    incr count
  }
  puts "$count clock sinks of the top: hold slack at fast in $mode written"
  close $file
  exit
}

# REPAIR
proc read_lines {path} {
  set file [open $path]
  set lines [lmap line [split [string trim [read $file]] \n] { if {$line eq ""} continue; set line }]
  close $file
  return $lines
}
proc smaller {a b} {
  if {$a eq ""} { return $b }
  if {$b eq ""} { return $a }
  expr {min($a, $b)}
}
set flat {}
foreach line [read_lines $out/eco_balance_flat.txt] {
  lassign $line owner clock early late
  dict set flat $owner $clock [list $early $late]
}
# Hold slack at fast, the worse of the two modes: {inputs outputs} for each partition and each top clk_q sink
set hold {}
foreach mode_name {func shift} {
  foreach line [read_lines $out/eco_balance_hold_$mode_name.txt] {
    lassign $line kind name in_slack out_slack
    if {[dict exists $hold $kind $name]} {
      lassign [dict get $hold $kind $name] in_before out_before
      set in_slack [smaller $in_slack $in_before]
      set out_slack [smaller $out_slack $out_before]
    }
    dict set hold $kind $name [list $in_slack $out_slack]
  }
}
report_corner_stage eco_balance_before

proc arrival {pin_name} { get_property [get_pins $pin_name] arrival_max_rise }

# The clk_core bound: the latest flat clk_core sink before the stage, less the margin
set core_latest 0.0
dict for {owner figures} $flat {
  if {[dict exists $figures clk_core]} { set core_latest [expr {max($core_latest, [lindex [dict get $figures clk_core] 1])}] }
}
set core_bound [expr {$core_latest - $core_margin}]
lassign [dict get $flat top clk_q] top_early top_late
puts [format "flat: latest clk_core sink %.3f ns, so each partition's clk_core registers at %.3f ns or earlier; top clk_q sinks %.3f to %.3f ns" \
  $core_latest $core_bound $top_early $top_late]

# The most that each partition's feed may move (later if positive) under the clk_core bound and the insertion limits
proc feed_room {partition} {
  set room [expr {$::core_bound - [lindex [dict get $::flat $partition clk_core] 1]}]
  foreach clock $::clocks {
    set limit [expr {[dict get $::insertion_limits $clock] - $::insertion_margin - [lindex [dict get $::flat $partition $clock] 1]}]
    if {$limit < $room} { set room $limit }
  }
  return $room
}
set goal ""
foreach partition $partitions {
  set reach [expr {[lindex [dict get $flat $partition clk_q] 0] + [feed_room $partition] + $skew_window}]
  set goal [smaller $goal $reach]
}
set late_limit [expr {$goal - $late_margin}]
puts [format "the partitions reach a top clk_q sink at %.3f ns: top clk_q sinks later than %.3f ns are taken earlier" \
  $goal $late_limit]

eco_open

# LATE SINKS
set sinks [top_sinks clk_q]
set before {}
foreach name $sinks { dict set before $name [arrival $name] }
set setup_before {}
proc sink_setup {name} {
  set inst_name [file dirname $name]
  list [cell_slack $inst_name input max] [cell_slack $inst_name output max]
}
foreach name $sinks { dict set setup_before $name [sink_setup $name] }

# The cells and sinks below a cell of the tree
proc tree_loads {cell_name} {
  set out_pin [get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
  set cells {}
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $::before $name]} { lappend pins $name; continue }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $ref] || [string match sg13g2_dlygate4sd* $ref]} { lappend cells [get_full_name $cell] }
  }
  list $cells $pins
}
proc subtree_sinks {cell_name} {
  lassign [tree_loads $cell_name] cells pins
  foreach cell $cells { lappend pins {*}[subtree_sinks $cell] }
  return $pins
}

# Whether the sinks that a change moved keep their margins: setup read at slow after the change, hold at fast
# from the hold step with the move scaled
proc keeps_margins {names} {
  set ::margin_miss ""
  foreach name $names {
    set move [expr {[arrival $name] - [dict get $::before $name]}]
    if {abs($move) < 0.0005} continue
    lassign [dict get $::setup_before $name] in_setup out_setup
    lassign [sink_setup $name] in_now out_now
    foreach now [list $in_now $out_now] was [list $in_setup $out_setup] side {inputs outputs} {
      if {$now ne "" && $now < $::setup_margin && ($was eq "" || $now < $was - 0.0005)} {
        set ::margin_miss [format "%s moves %+.3f ns, setup at its %s %.3f ns (was %s)" $name $move $side $now $was]
        return 0
      }
    }
    if {![dict exists $::hold sink $name]} { error "eco_balance: no hold slack at fast for $name" }
    lassign [dict get $::hold sink $name] in_hold out_hold
    set fast_move [expr {$move * $::fast_ratio}]
    # A sink moved earlier cuts the hold slack of the paths that it starts, one moved later that of the paths that
    # it ends; a slack already under the margin may not fall further.
    if {$move < 0 && $out_hold ne "" && $out_hold + $fast_move < $::late_hold_margin} {
      set ::margin_miss [format "%s moves %+.3f ns, hold at its outputs at fast %.3f ns less %.3f" $name $move $out_hold [expr {-$fast_move}]]
      return 0
    }
    if {$move > 0 && $in_hold ne "" && $in_hold - $fast_move < $::late_hold_margin} {
      set ::margin_miss [format "%s moves %+.3f ns, hold at its inputs at fast %.3f ns less %.3f" $name $move $in_hold $fast_move]
      return 0
    }
  }
  return 1
}

proc set_master {cell_name master} {
  [[ord::get_db_block] findInst $cell_name] swapMaster [[ord::get_db] findMaster $master]
}
proc master_of {cell_name} { get_property [get_cells $cell_name] ref_name }

# Faster masters for a trim delay cell, least change first; slower masters for a cell that keeps a branch's
# arrival after a trim buffer leaves the path above it
set faster {sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_buf_2} sg13g2_dlygate4sd1_1 {sg13g2_buf_2}}
set slower {sg13g2_buf_16 {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} sg13g2_buf_8 {sg13g2_buf_4 sg13g2_buf_2}
  sg13g2_buf_4 {sg13g2_buf_2 sg13g2_buf_1} sg13g2_buf_2 {sg13g2_buf_1 sg13g2_dlygate4sd1_1}
  sg13g2_dlygate4sd1_1 {sg13g2_dlygate4sd2_1} sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd3_1}}

# A trim buffer leaves the path: its loads move to its input net
proc bypass {cell_name} {
  set inst [[ord::get_db_block] findInst $cell_name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$out_net getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
  foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }
  list $inst $in_net $out_net $loads
}
proc restore {record} {
  lassign $record inst in_net out_net loads
  foreach iterm $loads { $iterm disconnect; $iterm connect $out_net }
  # The timer drops the parasitics of a net whose pins change: the extraction is read again.
  read_spef -corner slow $::out/eco_balance_repair_func_slow.spef
}

# A new cell after a branch's first cell, driving that cell's loads, placed at it for the legalizer
set inserted_count 0
proc insert_after {cell master} {
  set block [ord::get_db_block]
  set inst [$block findInst $cell]
  set out_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$out_net getITerms] { if {[$iterm getInst] eq $inst} continue; set iterm }]
  set name late_trim$::inserted_count
  incr ::inserted_count
  set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # Not the cell's own name: a SPEF node name:index would read as that cell's pin
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $new setLocation {*}[$inst getLocation]
  $new setPlacementStatus PLACED
  foreach iterm $loads { $iterm disconnect; $iterm connect $net }
  [$new findITerm A] connect $out_net
  [$new findITerm X] connect $net
  return $name
}
# A new cell that does not stand is detached, its loads back on the net before it, and deleted with its net at the
# end of the step
set detached {}
proc remove_inserted {name} {
  set block [ord::get_db_block]
  set new [$block findInst $name]
  set net [[$new findITerm X] getNet]
  set in_net [[$new findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm getInst] eq $new} continue; set iterm }]
  [$new findITerm A] disconnect
  [$new findITerm X] disconnect
  foreach iterm $loads { $iterm disconnect; $iterm connect $in_net }
  lappend ::detached [list $new $net]
}
proc undo_changes {changes} {
  foreach change [lreverse $changes] {
    lassign $change kind name value
    if {$kind eq "swap"} { set_master $name $value } else { remove_inserted $name }
  }
}
proc output_slew {cell} { get_property [get_pins -of_objects [get_cells $cell] -filter "direction == output"] slew_max_rise }

# The branches below a bypassed buffer that hold no late sink keep their sinks nearest their arrival before, within
# the margins and none later than before: the branch's first cell keeps its master or takes a slower one, or a new
# cell after it drives its loads. A sink that comes later can lengthen a crossing from a clock root register: a
# trial route that let a branch come 0.037 ns later read phase_clear 0.076 ns later and the crossing skew at
# 4.829 ns against 4.749 before (runs/clock_feed_balance.rst). A branch with a late sink is followed down. Returns the changes made, or "fail" after undoing them.
set insert_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
proc compensate {cells} {
  set changes {}
  foreach cell $cells {
    set names [subtree_sinks $cell]
    if {![llength $names]} continue
    if {[llength [lmap name $names { if {[dict get $::before $name] > $::late_limit} { set name } else continue }]]} {
      set inner [compensate [lindex [tree_loads $cell] 0]]
      if {$inner eq "fail"} { undo_changes $changes; return fail }
      lappend changes {*}$inner
      continue
    }
    set original [master_of $cell]
    set options [lmap master [concat [list $original] [expr {[dict exists $::slower $original] ? [dict get $::slower $original] : {}}]] {
      list swap $master }]
    # The first cell's masters first; a new cell only where none of them keeps the margins
    set best ""
    set name ""
    foreach option [concat $options [lmap master $::insert_masters { list insert $master }]] {
      lassign $option kind master
      if {$kind eq "insert" && $best ne ""} break
      if {$kind eq "swap"} {
        set_master $cell $master
      } else {
        set_master $cell $original
        if {$name eq ""} { set name [insert_after $cell $master] } else { set_master $name $master }
      }
      set label [expr {$kind eq "swap" ? $master : "a new $master"}]
      set kept [keeps_margins $names]
      set slew [output_slew $cell]
      if {$kind eq "insert"} { set slew [expr {max($slew, [output_slew $name])}] }
      if {$option ne [list swap $original] && $slew > $::slew_limit} {
        puts [format "    %s: output slew %.3f ns" $label $slew]
      } elseif {!$kept} {
        puts "    $label: $::margin_miss"
      } else {
        set moves [lmap sink $names { expr {[arrival $sink] - [dict get $::before $sink]} }]
        set off [tcl::mathfunc::max {*}[lmap move $moves { expr {abs($move)} }]]
        set later [tcl::mathfunc::max {*}$moves]
        if {$later > 0.0005} {
          puts [format "    %s: a sink %.3f ns later than before" $label $later]
        } else {
          puts [format "    %s: its sinks within %.3f ns of their arrival before" $label $off]
          if {$best eq "" || $off < [lindex $best 1]} { set best [list $option $off] }
        }
      }
    }
    if {$name ne "" && ($best eq "" || [lindex $best 0 0] ne "insert")} { remove_inserted $name; set name "" }
    set_master $cell $original
    if {$best eq ""} {
      undo_changes $changes
      puts "  branch $cell ($original, [llength $names] sinks): no change keeps its sinks' margins"
      return fail
    }
    lassign [lindex $best 0] kind master
    if {$kind eq "swap"} {
      set_master $cell $master
      if {$master ne $original} { lappend changes [list swap $cell $original] }
      puts [format "  branch %s (%d sinks): %s to %s" $cell [llength $names] $original $master]
    } else {
      set_master $name $master
      lappend changes [list insert $name $cell]
      puts [format "  branch %s (%d sinks): a new %s %s after it" $cell [llength $names] $master $name]
    }
  }
  return $changes
}

# The trim cells on a sink's clock path, nearest the sink first
proc path_trims {name} {
  set trims {}
  set pin [get_pins $name]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    if {[regexp {(^|/)leaf_trim\d+$} [get_full_name $cell]]} { lappend trims [get_full_name $cell] }
    set pin $inputs
  }
  return $trims
}

set removed {}
set moved_nets {}
set late_changes 0
set tried {}
foreach entry [lsort -real -decreasing -index 0 [lmap name $sinks { list [dict get $before $name] $name }]] {
  lassign $entry was name
  if {$was <= $late_limit} break
  if {[arrival $name] <= $late_limit} continue
  set done 0
  foreach trim [path_trims $name] {
    if {[dict exists $tried $trim]} continue
    set names [subtree_sinks $trim]
    set original [master_of $trim]
    if {[string match sg13g2_dlygate4sd* $original]} {
      foreach master [dict get $faster $original] {
        set_master $trim $master
        if {[arrival $name] <= $late_limit && [keeps_margins $names]} { set done 1; break }
      }
      if {$done} {
        puts [format "%s: %.3f ns, %s %s to %s: %.3f ns" $name [dict get $before $name] $trim $original $master [arrival $name]]
        incr late_changes
        break
      }
      set_master $trim $original
      dict set tried $trim 1
    } elseif {[string match sg13g2_buf_* $original]} {
      set record [bypass $trim]
      if {[arrival $name] <= $late_limit} {
        puts [format "%s: %.3f ns, %s (%s) leaves the path, %d sinks below it" $name [dict get $before $name] $trim \
          $original [llength $names]]
        set changes [compensate [lmap iterm [lindex $record 3] { [$iterm getInst] getName }]]
        if {$changes ne "fail" && [arrival $name] <= $late_limit && [keeps_margins $names]} {
          lappend removed $record
          foreach change $changes {
            if {[lindex $change 0] eq "insert"} {
              set cell_inst [[ord::get_db_block] findInst [lindex $change 2]]
              lappend moved_nets [[$cell_inst findITerm X] getNet]
            }
          }
          puts [format "%s: %.3f ns" $name [arrival $name]]
          incr late_changes
          set done 1
          break
        }
        if {$changes ne "fail"} { undo_changes $changes }
        puts "$name: $trim left in place"
      }
      restore $record
      dict set tried $trim 1
    }
  }
  if {!$done} { puts [format "%s: %.3f ns, no trim change on its path keeps the margins" $name [arrival $name]] }
}
foreach record $detached {
  lassign $record inst net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach record $removed {
  lassign $record inst in_net out_net loads
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  lappend moved_nets $in_net
}
set top_times [lmap name $sinks { arrival $name }]
set top_early [tcl::mathfunc::min {*}$top_times]
set top_late [tcl::mathfunc::max {*}$top_times]
puts [format "late sinks: %d changes, %d trim buffers out; top clk_q sinks now %.3f to %.3f ns" $late_changes \
  [llength $removed] $top_early $top_late]

# FEEDS
set floor [expr {$top_late - $skew_window}]
puts [format "each partition's earliest clk_q register at %.3f ns or later" $floor]

# The cells that feed one partition alone: from its clock gates back through the common feed and the tree stage's
# balance chain, up to the first net that also feeds something else
proc feed_chain {partition} {
  set pin [get_pins ${partition}_core_gate/u_cell/CLK]
  set chain {}
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} break
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set gates [lmap load $loads { if {[string match ${partition}_*_gate/u_cell/CLK [get_full_name $load]]} { set load } else continue }]
    if {[llength $loads] != 1 && [llength $gates] != [llength $loads]} break
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    lappend chain [get_full_name $cell]
    set pin $inputs
  }
  return $chain
}

# The timer keeps the latency of the generated clocks clk_h and clk_q at the gates as first computed when a cell
# upstream changes, so a change is read at the clk_core pin, whose gate defines no clock, and the flat timing of
# the routed result reads all three. The balance delay cells (first master) may take a buffer or a longer delay
# cell; the balance buffers (first master) a weaker buffer or a delay cell.
set delay_swaps {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_dlygate4sd2_1}
set buffer_swaps {sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
proc set_masters {delays buffers counts choice} {
  lassign $counts faster slower
  foreach name $delays index [lsearch -all $delays *] {
    set master [lindex $::delay_swaps [expr {$index < $faster ? 1 : ($index < $faster + $slower ? 2 : 0)}]]
    set_master $name $master
  }
  foreach name $buffers index $choice { set_master $name [lindex $::buffer_swaps $index] }
}
set picks {}
foreach partition $partitions {
  lassign [dict get $flat $partition clk_q] early late
  set need [expr {$floor - $early}]
  set room [expr {min([feed_room $partition], $top_early + $skew_window - $late)}]
  if {$need <= 0 && $room >= 0} {
    puts [format "%s: clk_q registers %.3f to %.3f ns, clk_core up to %.3f ns, within the window and the bound" \
      $partition $early $late [lindex [dict get $flat $partition clk_core] 1]]
    continue
  }
  lassign [dict get $hold partition $partition] in_fast out_fast
  set in_slow [pin_slack $partition input min]
  set out_slow [pin_slack $partition output min]
  set in_setup [pin_slack $partition input max]
  set out_setup [pin_slack $partition output max]
  set before_pin [arrival $partition/clk_core]

  set delays {}
  set buffers {}
  foreach name [feed_chain $partition] {
    set master [master_of $name]
    if {$master eq [lindex $delay_swaps 0]} { lappend delays $name }
    if {$master eq [lindex $buffer_swaps 0]} { lappend buffers $name }
  }
  puts "$partition: feed [feed_chain $partition]; [llength $delays] delay cells and [llength $buffers] buffers may change"

  set choices {{}}
  foreach name $buffers {
    set choices [concat {*}[lmap choice $choices { list [concat $choice 0] [concat $choice 1] [concat $choice 2] }]]
  }
  set counts {}
  for {set f 0} {$f <= [llength $delays]} {incr f} {
    for {set s 0} {$f + $s <= [llength $delays]} {incr s} { lappend counts [list $f $s] }
  }
  set best ""
  foreach count $counts {
    foreach choice $choices {
      set_masters $delays $buffers $count $choice
      set added [expr {[arrival $partition/clk_core] - $before_pin}]
      if {$added < $need || $added > $room} continue
      if {$added > 0} {
        set fits [expr {($in_fast eq "" || $in_fast - $added >= $hold_margin) && ($in_slow eq "" || $in_slow - $added >= $hold_margin) \
          && ($out_setup eq "" || $out_setup - $added >= $setup_margin)}]
      } else {
        set fits [expr {($out_fast eq "" || $out_fast + $added >= $hold_margin) && ($out_slow eq "" || $out_slow + $added >= $hold_margin) \
          && ($in_setup eq "" || $in_setup + $added >= $setup_margin)}]
      }
      if {!$fits} continue
      set off [expr {abs($added - ($need + $room) / 2.0)}]
      if {$best eq "" || $off < [lindex $best 3]} { set best [list $count $choice $added $off] }
    }
  }
  if {$best eq ""} {
    set_masters $delays $buffers {0 0} [lmap name $buffers { expr 0 }]
    puts [format "%s: no change fits (%.3f to %.3f ns), its feed left as it was" $partition $need $room]
    continue
  }
  lassign $best count choice added -
  set_masters $delays $buffers $count $choice
  dict set picks $partition $best
  puts [format "%s: %s, %s, moves %.3f ns at slow (%.3f to %.3f), hold at fast inputs %s outputs %s, at slow inputs %s outputs %s" \
    $partition [join [lmap name $delays { list $name [master_of $name] }] ", "] \
    [join [lmap name $buffers { list $name [master_of $name] }] ", "] $added $need $room $in_fast $out_fast $in_slow $out_slow]
}
puts "clock feed balance: [dict size $picks] partitions changed"
report_corner_stage eco_balance_repaired

eco_close eco_balance $moved_nets
write_db $out/eco_balance.odb
