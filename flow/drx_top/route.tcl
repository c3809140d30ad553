# The top's detailed route: flow/lib/route.tcl, with the router's antenna diodes of the global route stage numbered
# again from 1 once the database is read. The router names a new diode ANTENNA_<n+1> after the n that it finds, and
# the global route stage takes surplus diodes off nets over the fanout limit (prune_router_diodes), which leaves
# gaps: on top_route_27 68 diodes ran from ANTENNA_1 to ANTENNA_70, the name of the next one already stood, and the
# router's antenna repair stopped with a segmentation fault in its diode placement (grt::RepairAntennas::setDiodeLoc)
# on three runs, each after 16 minutes of routing. The database is also written as the router leaves it, ahead of
# that repair (route_drt.odb).
rename read_db drt_read_db
proc read_db {args} {
  drt_read_db {*}$args
  set block [ord::get_db_block]
  set diodes {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] - index]} { lappend diodes [list $index $inst] }
  }
  set diodes [lsort -integer -index 0 $diodes]
  foreach entry $diodes { [lindex $entry 1] rename "antenna_renumber_[lindex $entry 0]" }
  set count 0
  foreach entry $diodes { [lindex $entry 1] rename "ANTENNA_[incr count]" }
  puts "router diodes: $count numbered ANTENNA_1 to ANTENNA_$count"
}
rename detailed_route drt_detailed_route
proc detailed_route {args} {
  drt_detailed_route {*}$args
  if {![info exists ::route_drt_written]} {
    write_db $::out/route_drt.odb
    set ::route_drt_written 1
  }
}
source $::env(FLOW_DIR)/lib/route.tcl
