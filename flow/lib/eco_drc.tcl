# Routing rule check of the routed level by the router's own checker over the whole die, as sign-off's routing
# check runs it, and a new route of the nets that a marker names. The detailed route of the last repair stage
# ended with no violation, yet on top_route_18 sign-off's routing check found a TopMetal1 spacing violation between
# two covariance nets (u_covariance/_05028_ and _05104_ at 2410.570 844.200 um), and so does drt::check_drc on the
# same database. Those nets lose their wires and are routed again from their guides, the other nets keeping theirs;
# the check then runs again and any marker left stops the stage.
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl

# ROUTED names the routed stage that it checks.
read_db $out/$::env(ROUTED).odb
set block [ord::get_db_block]
set die [$block getDieArea]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc marker_nets {report} {
  set nets {}
  set count 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} { incr count }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} { dict set nets $name 1 }
      }
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

drt::check_drc -box $box -output_file $out/eco_drc_before.rpt -marker_name eco_drc_before
lassign [marker_nets $out/eco_drc_before.rpt] count names
puts "routing check before: $count markers, nets: $names"

if {$count} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    # The checker names a bus bit's net without the escapes that the database's name has.
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco_drc: marker on $name, which is no net of the block" }
    if {[$net isSpecial]} { error "eco_drc: marker on the supply net $name" }
    lappend nets $net
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc_route.rpt -verbose 1
  drt::check_drc -box $box -output_file $out/eco_drc_after.rpt -marker_name eco_drc_after
  lassign [marker_nets $out/eco_drc_after.rpt] count names
  puts "routing check after: $count markers, nets: $names"
  if {$count} { error "eco_drc: $count markers left after the new route, on $names" }
}
write_db $out/eco_drc.odb
