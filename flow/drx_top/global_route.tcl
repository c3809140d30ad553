# The top's global route stage: flow/lib/global_route.tcl, with its repair on the scaled placement estimate in place
# of incremental global routing. On top_cts_20 the incremental global route under repair_timing stopped with
# GRT-0228 (an edge usage of 65535 against a limit of 3400, an underflowed count) before any repair was kept. The
# top's layer values are scaled to the sign-off extraction (flow/drx_top/setup.tcl), so the repair reads the same
# wires on the estimate, and the whole top is routed globally again after it, at the stage's congestion rounds.
rename global_route grt_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    estimate_parasitics -placement
    return
  }
  set index [lsearch -exact $args -end_incremental]
  if {$index >= 0} {
    grt_global_route -congestion_iterations $::iterations -verbose {*}[lreplace $args $index $index]
    return
  }
  grt_global_route {*}$args
}
source $::env(FLOW_DIR)/lib/global_route.tcl
