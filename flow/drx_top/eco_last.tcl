# Electrical repair of the last misses on the routed top, after the hold repairs of both modes, timed at slow with
# the sign-off extraction, then one hold repair at the ADC inputs at slow. On top_route_12 the hold repairs left
# three register outputs at up to 309 fF against 300, and a psum_add register behind an 850 um clock wire at 181 ps
# of clock slew at typical against 150.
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

# SRAM INPUTS
# An SRAM input within 5% of its slew limit at slow (0.595 ns) takes a buffer of its own at the centre of the SRAM
# pins of its net that are over. The routed repairs' long-wire step only puts a buffer beside the driver, which does
# nothing where that is already the strongest buffer: on top_route_21 one sg13g2_buf_8 drove 0.31 pF of wire to the
# A_MEN pins of both R memories, at 0.65 ns before this stage and 0.62 ns in sign-off. The slews are read before any
# net changes.
set sram_loads {}
foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.565} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [sta::is_clock $pin]} continue
  dict lappend sram_loads [get_full_name $net] $pin
  puts [format "SRAM input %s: %.3f ns" [get_full_name $pin] $slew]
}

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
# A leaf over the limit is split onto its buffer's input net (eco_clock_leaves), unless that net already drives 8
# pins, the kit's fanout limit. Such a leaf's buffer moves to the centre of its registers instead, with any dummy
# load, so that the long wire lies ahead of the buffer. On top_route_16's first pass the buffer of the covariance
# leaf clknet_leaf_65_clk_q_regs stood 480 um from its eight registers, which took 221 ps of clock slew at typical
# against 150. The leaves are found before any clock net changes.
set full_leaves {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
  if {[get_property $pin slew_max] <= 0.17} continue
  set net [$iterm getNet]
  if {[lsearch -exact $full_leaves [$net getName]] >= 0} continue
  set driver ""
  set other 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} { set driver [$load getInst]; continue }
    if {[[$load getMTerm] getName] ne "CLK" && ![eco_dummy_load [$load getInst]]} { set other 1 }
  }
  if {$driver eq "" || $other || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  if {[eco_net_loads [[$driver findITerm A] getNet]] >= 8} { lappend full_leaves [$net getName] }
}
set moved_clock [eco_clock_leaves 0.17]
foreach name $full_leaves {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  set movers {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isOutputSignal] || [eco_dummy_load $inst]} { lappend movers $inst; continue }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  foreach inst $movers {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / [$block getDbUnitsPerMicron]}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    # A moved cell is legalized as a new one.
    dict unset ::eco_before [$inst getName]
    puts [format "clock leaf %s: %s moved %.0f um to the centre of its %d registers" $name [$inst getName] $distance \
      [llength $xs]]
  }
}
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
set sram_buffers 0
dict for {name pins} $sram_loads {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $pins -location [list $x $y] \
    -buffer_name sram_input$sram_buffers -net_name sram_input$sram_buffers
  puts [format "SRAM input net %s: sram_input%d at (%.1f, %.1f) drives %d SRAM pins" $name $sram_buffers $x $y \
    [llength $pins]]
  incr sram_buffers
}
puts "last repair: $lone lone clock pins buffered, $sized drivers sized up, $sram_buffers SRAM input buffers"

# HOLD AT THE ADC INPUTS, SLOW
# Flat timing, with the partitions' own netlists and extraction in place of their views, read slow hold from
# adc0_data[11] into u_rx0's sample register at -0.050 ns on top_route_15, which the top's timing on the views read
# as met, at +0.186 ns. Most of that gap was the views' extraction (nominal, without the kit's via resistances):
# views written with sign-off's extraction read the ADC inputs' hold 0.22 to 0.27 ns longer, and top_route_16's
# slow hold on them 0.133 ns against 0.117 ns flat (runs/views_extraction.rst). Repair only: the ADC inputs' minimum
# input delay is taken 0.1 ns below the constraint's for one hold repair at slow, and set back after it. The
# 0.1 ns covers the 0.016 ns left between the corrected views and flat timing, and gives the ADC paths about the
# hold delay that top_route_16 signed off with (0.35 ns on views that read 0.22 to 0.27 ns short).
set file [open $sdc_func]
set sdc [read $file]
close $file
if {![regexp {set_input_delay -clock clk_core -min ([0-9.]+) \[get_ports \{adc\*_data\[\*\] adc\*_frame\}\]} $sdc -> adc_min]} {
  error "eco_last: no minimum input delay for the ADC inputs in $sdc_func"
}
set adc_ports [get_ports {adc*_data[*] adc*_frame}]
set_input_delay -clock clk_core -min [expr {$adc_min - 0.1}] $adc_ports
repair_timing -hold -hold_margin 0.0
set_input_delay -clock clk_core -min $adc_min $adc_ports
report_corner_stage eco_last_adc_hold

eco_close eco_last $moved_clock
write_db $out/eco_last.odb
