source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} { ord::dbu_to_microns $value }

proc pin_side {box die} {
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc find_master {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { return $inst }
  }
  fail "no instance of $master"
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The net that a chain of buffers starts from, since repair buffers long scan and enable nets.
proc behind_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# TARGETS
set width [um [[$block getDieArea] dx]]
set height [um [[$block getDieArea] dy]]

if {$design eq "drx_rx"} {
  set max_signal_layer Metal5
  set supply_pin_layer TopMetal1
  set utilization_range {46 56}

  # Matrix SRAM on the south edge with its pins up, FIR SRAM at mid height with its pins down, both on the west
  set matrix [find_master RM_IHPSG13_2P_256x32_c2_bm_bist]
  set delay_line [find_master RM_IHPSG13_1P_256x32_c2_bm_bist]
  set column [um [[$matrix getBBox] xMax]]
  proc expected_pin_place {name} {
    if {[string match adc* $name]} { return [list north [expr {$::width / 2}] $::width] }
    if {$name in {clk_core clk_h clk_q rst_n test_mode scan_en}} { return [list south [expr {$::width - 40}] $::width] }
    return [list south $::column $::width]
  }
  if {[$matrix getOrient] ne "MX" || [um [[$matrix getBBox] xMin]] > 2 || [um [[$matrix getBBox] yMin]] > 20} {
    fail "matrix SRAM is not flipped on the south-west corner"
  }
  set middle [expr {[um [[$delay_line getBBox] yMin]] + [um [[$delay_line getBBox] getDY]] / 2}]
  if {[$delay_line getOrient] ne "R0" || [um [[$delay_line getBBox] xMin]] > 2 || abs($middle - $height / 2) > 0.1 * $height} {
    fail "FIR SRAM is not upright at mid height on the west side"
  }
} else {
  set max_signal_layer TopMetal1
  set supply_pin_layer TopMetal2
  set utilization_range {}

  # Partitions along the north edge, the east pair mirrored, channels of at most 30 um between them and the notch
  set notch_west $width
  set notch_east 0
  set points [[$block getDieAreaPolygon] getPoints]
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[um [$point getY]] < $height && [um [$point getY]] > 0} {
      set notch_west [expr {min($notch_west, [um [$point getX]])}]
      set notch_east [expr {max($notch_east, [um [$point getX]])}]
    }
  }
  set edges [list 0]
  foreach k {0 1 2 3} {
    set part [$block findInst u_rx$k]
    set box [$part getBBox]
    set expected [expr {$k < 2 ? "R0" : "MY"}]
    if {[$part getOrient] ne $expected} { fail "u_rx$k is [$part getOrient], not $expected" }
    # Eight rows and the core's one-row margin (34.02 um) above each partition hold the ADC inputs' port buffers
    # and hold delay.
    if {abs([um [$box yMax]] - ($height - 9 * 3.78)) > 5} { fail "u_rx$k does not hang eight rows below the core's north edge" }
    lappend edges [um [$box xMin]] [um [$box xMax]]
    if {$k == 1} { lappend edges $notch_west $notch_east }
  }
  lappend edges $width
  foreach {east west} $edges {
    if {$west - $east > 30.01 || $west < $east} { fail [format "channel of %.1f um at x %.1f" [expr {$west - $east}] $east] }
  }

  proc expected_pin_place {name} {
    if {[regexp {^adc(\d)_} $name -> k]} {
      set box [[[ord::get_db_block] findInst u_rx$k] getBBox]
      return [list north [um [$box xMin]] [um [$box xMax]]]
    }
    if {$name in {clk_core sync_in}} { return [list inside $::notch_west $::notch_east] }
    return [list south 0 $::width]
  }
}

# CONSTRAINTS
# The body runs inside a catch in another scope, so its command is built here and its result checked.
set result [sta::with_output_to_variable messages [list catch [list read_sdc $sdc_func] error]]
if {$result} { fail "constraints: $error" }
foreach line [split $messages \n] {
  if {[string match *WARNING* $line] || [string match *Error* $line]} { fail "constraint: $line" }
}
# An endpoint that only a set_max_delay bounds is listed too, so each one listed is looked up for a path. One fed
# only from inputs that the level's functional SDC leaves untimed by exception (func_untimed_inputs, which the shift
# mode times) is listed apart.
sta::with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
foreach line [lrange [split [string trim $messages] \n] 1 end] {
  set endpoint [string trim $line]
  set objects [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]]
  if {![llength $objects]} {
    fail "unconstrained endpoint $endpoint is neither a pin nor a port"
    continue
  }
  if {[llength [find_timing_paths -to $objects -path_delay max]]} continue
  # The port behind the endpoint's buffers, if a port drives it
  set starts {}
  foreach object $objects {
    if {[get_property $object direction] ne "input"} continue
    set net [[sta::sta_to_db_pin $object] getNet]
    if {$net ne "NULL"} { foreach bterm [[behind_buffers $net] getBTerms] { lappend starts [$bterm getName] } }
  }
  set untimed 0
  foreach start $starts {
    foreach input [expr {[info exists func_untimed_inputs] ? $func_untimed_inputs : {}}] {
      if {[string match $input $start]} { set untimed 1 }
    }
  }
  if {$untimed} {
    puts "endpoint $endpoint is untimed in the functional mode, fed only from [join $starts {, }]"
  } else {
    fail "unconstrained endpoint $endpoint"
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set die [$block getDieArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} { fail "macro $name is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 || $y % 5} { fail "macro $name is off the manufacturing grid" }
  if {[[$inst getMaster] getName] ne "drx_rx" && [$inst getOrient] ni {R0 MX}} {
    fail "macro $name is [$inst getOrient], not R0 or MX"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax]
        && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu 10]
foreach inst $macros {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$keep xMin] <= max([$box xMin] - $halo, [$die xMin]) && [$keep yMin] <= max([$box yMin] - $halo, [$die yMin])
        && [$keep xMax] >= min([$box xMax] + $halo, [$die xMax]) && [$keep yMax] >= min([$box yMax] + $halo, [$die yMax])} {
      set covered 1
    }
  }
  if {!$covered} { fail "macro [$inst getName] has no 10 um keep-out" }
}

# UTILIZATION
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%%" $utilization]
if {[llength $utilization_range]} {
  lassign $utilization_range low high
  if {$utilization < $low || $utilization > $high} { fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high] }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} { fail "check_power_grid $net: $error" }
}

# PINS AND LAYERS
set top_signal_layer [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set side [pin_side $box $die]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_pin_layer} { fail "supply pin $name on [$layer getName]" }
        continue
      }
      if {[$layer getRoutingLevel] > $top_signal_layer} { fail "pin $name on [$layer getName], above $max_signal_layer" }
      set expected [expected_pin_place $name]
      lassign $expected want_side low high
      set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2}]
      set along [expr {$want_side in {north south inside} ? $x : [um [$box yMin]] + [um [$box getDY]] / 2}]
      if {$side ne $want_side || $along < $low || $along > $high} {
        fail [format "pin %s at %s %.1f, expected %s %.1f to %.1f" $name $side $along $want_side $low $high]
      }
    }
  }
}
if {[$block getMaxRoutingLayer] > $top_signal_layer} { fail "routing reaches above $max_signal_layer" }

# SCAN CHAINS
# Where a level names scan segments, every step into or out of a segment clock's flops comes from or goes to its
# partner clock (flow/lib/scan.tcl); the clocks come from the functional SDC read above.
if {[info exists scan_segments]} { set partners [dict create {*}$scan_segments] }
proc check_steps {sink members} {
  if {![info exists ::partners]} return
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set from [flop_clock $previous]
      set to [flop_clock $inst]
      foreach {clock other} [list $from $to $to $from] {
        if {$from ne $to && [dict exists $::partners $clock] && [dict get $::partners $clock] ne $other} {
          fail "chain $sink steps from [$previous getName] ($from) to [$inst getName] ($to), off the $clock segment's partner"
        }
      }
    }
    set previous $inst
  }
}
set in_chain {}
set enable_net [[$block findBTerm $scan_enable] getNet]
foreach chain $scan_chains {
  lassign $chain source sink
  set net [[$block findBTerm $sink] getNet]
  set length 0
  set members {}
  set last 1
  set start [source_net $source]
  while {[set net [behind_buffers $net]] ne $start} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
      fail "chain $sink is broken at net [$net getName]"
      break
    }
    if {$last && [string match */stage1* [$driver getName]]} { fail "chain $sink ends on a synchronizer's first stage" }
    set last 0
    if {[dict exists $in_chain [$driver getName]]} {
      fail "flop [$driver getName] is in two chains"
      break
    }
    dict set in_chain [$driver getName] $sink
    lappend members $driver
    if {[behind_buffers [[$driver findITerm SCE] getNet]] ne $enable_net} { fail "flop [$driver getName] has no scan enable" }
    incr length
    set net [[$driver findITerm SCD] getNet]
  }
  check_steps $sink [lreverse $members]
  puts "chain $source -> $sink: $length flops"
}
# A level's clock root registers (clock_root_register in its setup) stay plain flops, off the chains; every other
# flop is a scan flop on a chain.
set root_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set root [expr {[info commands clock_root_register] ne "" && [clock_root_register [$inst getName]]}]
  if {$root && [string match sg13g2_sdf* $master]} { fail "clock root register [$inst getName] is a scan flop" }
  if {$root && [string match sg13g2_df* $master]} { incr root_flops; continue }
  if {[string match sg13g2_df* $master]} { fail "flop [$inst getName] was not replaced by a scan flop" }
  if {[string match sg13g2_sdf* $master] && ![dict exists $in_chain [$inst getName]]} { fail "scan flop [$inst getName] is in no chain" }
}

puts "clock root registers kept as plain flops: $root_flops"

if {$failures} {
  puts "CHECK FAILED: $failures"
  exit 1
}
puts "CHECK PASSED"
