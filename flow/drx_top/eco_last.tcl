# Electrical repair of the last misses on the routed top, after the hold repairs of both modes, timed at slow with
# the sign-off extraction. On top_route_12 the hold repairs left three register outputs at up to 309 fF against
# 300, and a psum_add register behind an 850 um clock wire at 181 ps of clock slew at typical against 150.
source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco_route.tcl
source $::env(FLOW_DIR)/lib/eco_electrical.tcl

read_db $out/eco_shift.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

extract_corners eco_last_before
report_corner_stage eco_last_before
report_check_types -max_slew -max_capacitance -max_fanout -violators

eco_open

# CAPACITANCE
# A driver within 5% of its capacitance limit takes the next drive strength of its cell, since the incremental
# route that closes this stage can lengthen a neighbour's wire: on top_route_13a it took a covariance register's
# output from 293 to 305 fF against 300. The pass reads the slow extraction with that 5% added.
set file [open $out/eco_last_before.spef]
set text [read $file]
close $file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [expr {1.12 * 1.05}] PF" scaled]} {
  error "no capacitance unit in eco_last_before.spef"
}
set file [open $out/eco_last_margin_slow.spef w]
puts -nonewline $file $scaled
close $file
unset text scaled
read_spef -corner slow $out/eco_last_margin_slow.spef

sta::with_output_to_variable report { report_check_types -max_capacitance -violators }
set sized 0
foreach line [split $report \n] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin]} continue
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set master [[$inst getMaster] getName]
  set stronger NULL
  if {[regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base drive]} {
    foreach bigger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
      set stronger [[ord::get_db] findMaster ${base}_$bigger]
      if {$stronger ne "NULL"} break
    }
  }
  if {$stronger eq "NULL"} { puts "capacitance: $name ($master) has no stronger size"; continue }
  $inst swapMaster $stronger
  puts "capacitance: $name $master to [$stronger getName]"
  incr sized
}
read_spef -corner slow $out/eco_last_before_slow.spef

# CLOCK PINS
# A register alone at the end of a long clock wire takes a buffer beside it, so that the wire ends at a buffer's
# input; other leaves over the limit are split as in the first routed repair. 0.17 ns at slow as there. The slews
# are read before any clock net changes.
set lone_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] <= 0.17} continue
  if {[eco_net_loads [$iterm getNet]] == 1} { lappend lone_pins $pin }
}
set moved_clock [eco_clock_leaves 0.17]
set lone 0
foreach pin $lone_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_end$lone \
    -net_name clock_end$lone
  puts "clock pin [get_full_name $pin]: a buffer beside it on [$net getName]"
  incr lone
}
puts "last repair: $lone lone clock pins buffered, $sized drivers sized up"

eco_close eco_last $moved_clock
write_db $out/eco_last.odb
