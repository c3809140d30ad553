# Hold repair on the routed level in the functional mode at the fast corner alone, after the design and setup
# repair at slow (flow/lib/eco.tcl), timed with the sign-off extraction. With both corners in one session the timer
# mixes them in the divided clocks' latency (see flow/lib/eco.tcl).
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl

read_db $out/eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

extract_corners eco_hold_before
report_corner_stage eco_hold_before

eco_open
repair_timing -hold -hold_margin 0.03

# HOLD LEFTOVERS
# repair_timing can leave a few endpoints under the margin (RSZ-0064): on top_route_18 it left the direct path from
# u_psum_add/in_coil_data[108] to snap_words[492] at -0.031 ns, with 11.3 ns of setup slack at slow. Each endpoint
# within 0.01 ns of a miss takes a delay cell at its pin, the smallest that covers the gap at this corner, where the
# pin keeps more than 1 ns of setup slack here; three rounds at most.
set hold_cells {{0.07 sg13g2_dlygate4sd1_1} {0.13 sg13g2_dlygate4sd2_1} {0.26 sg13g2_dlygate4sd3_1}}
set mended 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.01] {
    if {![$path_end is_check] || [$path_end check_role] ne "hold"} continue
    set pin [$path_end pin]
    if {[get_property $pin is_port]} continue
    dict set pins [get_full_name $pin] [expr {[$path_end slack] * 1e9}]
  }
  if {![dict size $pins]} break
  dict for {name slack} $pins {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < 1.0} {
      puts [format "hold leftover %s: %.3f ns, setup slack %s ns here, left as it is" $name $slack $setup]
      continue
    }
    set gap [expr {0.03 - $slack}]
    set cell [lindex $hold_cells end 1]
    foreach entry $hold_cells {
      if {[lindex $entry 0] >= $gap + 0.01} { set cell [lindex $entry 1]; break }
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name hold_leftover -net_name hold_leftover
    incr mended
    puts [format "hold leftover %s: %.3f ns, a %s at its pin" $name $slack $cell]
  }
}
puts "hold leftovers: $mended delay cells"
report_corner_stage eco_hold_repaired
eco_close eco_hold {}
write_db $out/eco_hold.odb
