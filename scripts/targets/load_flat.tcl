# Links one level flat at one corner: its netlist and SPEF, and those of the hardened blocks inside it, read at
# their instances' paths. Warnings of the SDC are kept in constraint_problems for the caller to judge.
source [file dirname [info script]]/common.tcl

set design [setting DESIGN]
set netlist [readable [setting NETLIST]]
set spef [readable [setting SPEF]]
set blocks [setting BLOCKS none]
set mode [setting MODE]
set sdc [readable [setting SDC]]
set corner [setting CORNER]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# LIBRARIES
read_corner_libraries $corner

# NETLISTS AND PARASITICS
# BLOCKS lists instance, netlist and SPEF of each hardened block. Its netlist supplies the module that the top
# instantiates, and its SPEF is read at the instance's path.
set block_spefs {}
if {$blocks ne "none"} {
  foreach {instance block_netlist block_spef} $blocks {
    dict set block_spefs $instance [readable $block_spef]
    dict set block_netlists [readable $block_netlist] 1
  }
  foreach block_netlist [dict keys $block_netlists] { read_verilog $block_netlist }
}
read_verilog $netlist
if {[catch {link_design $design} error]} {
  puts "FAIL cannot link $design: $error"
  exit 2
}
read_spef $spef
dict for {instance block_spef} $block_spefs {
  read_spef -path $instance $block_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set constraint_problems {}
set result [sta::with_output_to_variable messages [list catch [list read_sdc $sdc] error]]
if {$result} { fail "constraints $sdc: $error" }
foreach line [split $messages \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend constraint_problems $line
  }
}
set_propagated_clock [all_clocks]

# Every net with a load must carry extracted parasitics, or its wire would count as nothing. Outputs that
# drive nothing (the tree's dummy loads, unused SRAM ports) have no wire to extract.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines [expr {$unannotated + 1}]] -> partial]} {
  fail "parasitic annotation report not understood: [lindex $lines 0]"
} else {
  set loaded 0
  foreach line [lrange $lines 1 $unannotated] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name not found"
      continue
    }
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "  unannotated driver with loads: $name"
      incr loaded
    }
  }
  puts "parasitics: $unannotated drivers unannotated, $loaded of them with loads; $partial partially annotated"
  if {$loaded + $partial > 0} { fail "[expr {$loaded + $partial}] loaded nets without full parasitics" }
}
puts "design $design  mode $mode  corner $corner"
puts "netlist $netlist  spef $spef"
dict for {instance block_spef} $block_spefs { puts "block $instance  spef $block_spef" }
