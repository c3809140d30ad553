# Opens one level's database at one corner, with the functional constraints and propagated clocks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source [file dirname [info script]]/common.tcl

set database [readable [setting DATABASE]]
set sdc [readable [setting SDC]]
set corner [setting CORNER slow]
set level [setting LEVEL]

# LIBRARIES
read_corner_libraries $corner
foreach library [setting BLOCK_LIBS none] {
  if {$library ne "none"} { read_liberty [readable $library] }
}

# DESIGN
read_db $database
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
  puts "FAIL constraints $sdc: $error"
  exit 2
}
set_propagated_clock [all_clocks]

# PARASITICS
# A routed database needs its SPEF: extracted in this session, the same rules gave the clock nets no wire
# capacitance, and the partition's insertion read 0.27 ns short. A placed one gets placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [readable $::env(SPEF)]
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  puts "FAIL $database is routed and SPEF is not set"
  exit 2
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "level $level  database $database  corner $corner  parasitics $parasitics"
