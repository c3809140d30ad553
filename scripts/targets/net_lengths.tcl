source [file dirname [info script]]/common.tcl

set database [readable [setting DATABASE]]
set lengths_out [setting LENGTHS_OUT]

read_db $database
set block [ord::get_db_block]

# Routed length of every signal net, summed over the routing layers; the cut layers' entries count vias. A
# database without detailed routing has no length.
set routing {}
foreach layer [[ord::get_db_tech] getLayers] { lappend routing [expr {[$layer getType] eq "ROUTING"}] }
set out [open $lengths_out w]
puts $out "# database $database"
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set length 0
  foreach dbu [drt::route_layer_lengths [$net getWire]] is_routing $routing {
    if {$is_routing} { incr length $dbu }
  }
  puts $out [format "net %s %.2f" [$net getName] [ord::dbu_to_microns $length]]
  incr routed
}
close $out
if {$routed == 0} {
  puts "FAIL $database has no routed net"
  exit 2
}
puts "NET LENGTHS WRITTEN: $lengths_out, $routed nets"
