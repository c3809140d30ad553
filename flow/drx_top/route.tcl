# The top's detailed route: flow/lib/route.tcl with the router's iterations ended after the fifth. On top_route_27
# the router came to 5 markers (Metal2 shorts and spacing to the rails) by its fifth iteration and then stopped with
# a segmentation fault at the start of the sixth, its first on stubborn tiles, twice on the same database. The
# markers that remain are left to the routed repair stages, which route every net again, and to the routing check
# stage (flow/lib/eco_drc.tcl).
rename detailed_route drt_detailed_route
proc detailed_route {args} {
  drt_detailed_route -droute_end_iter 5 {*}$args
}
source $::env(FLOW_DIR)/lib/route.tcl
