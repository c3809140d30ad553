source $::env(FLOW_DIR)/drx_top/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

read_verilog $out/synth.v
link_design $design
read_sdc $sdc_func

# OUTLINE
# The partitions hang eight rows below the north edge, two on each side of the notch, which takes 20% of the width,
# with 20 um channels between them and beside the notch. The rows above them hold the ADC inputs' port buffers and
# hold delay, since the partitions' clock pins arrive well after the clk_core port. Below them are a 30 um channel and a 360 um band along the
# south edge, since every partition port leaves from the partition's south edge and the west pair's signals run
# along the band to the pocket. The core stays two sites and one row inside the die, so that no rail touches the
# edge and becomes a pin.
set block_width 900.48
set block_height 1296.54
set channel 20.0
set floor_channel 30.0
set north_rows [expr {8 * 3.78}]
set band 360.0
set margin_x 0.96
set margin_y 3.78
set width [expr {ceil(($margin_x + 2 * $block_width + 2 * $channel) / 0.4 / 0.48) * 0.48}]
set height [expr {ceil(($block_height + $north_rows + $floor_channel + $band + 2 * $margin_y) / 3.78) * 3.78}]
set notch_west [expr {round(0.4 * $width / 0.48) * 0.48}]
set notch_east [expr {$width - $notch_west}]
set notch_floor [expr {round(0.65 * $height / 3.78) * 3.78}]
set die [list 0 0 $width 0 $width $height $notch_east $height $notch_east $notch_floor \
  $notch_west $notch_floor $notch_west $height 0 $height]
set x1 $margin_x
set y1 $margin_y
set x2 [expr {$width - $margin_x}]
set y2 [expr {$height - $margin_y}]
set core [list $x1 $y1 $x2 $y1 $x2 $y2 [expr {$notch_east + $margin_x}] $y2 [expr {$notch_east + $margin_x}] \
  [expr {$notch_floor - $margin_y}] [expr {$notch_west - $margin_x}] [expr {$notch_floor - $margin_y}] \
  [expr {$notch_west - $margin_x}] $y2 $x1 $y2]
initialize_floorplan -site CoreSite -die_area $die -core_area $core
make_cell_tracks
set_layers

# PARTITIONS
# West of the notch as drawn, east of it mirrored, so that every partition has its ports at its inner end.
set top_row [expr {$y2 - $north_rows - $block_height}]
set places [list \
  u_rx0 $x1 R0 \
  u_rx1 [expr {$x1 + $block_width + $channel}] R0 \
  u_rx2 [expr {$x2 - 2 * $block_width - $channel}] MY \
  u_rx3 [expr {$x2 - $block_width}] MY]
foreach {name x orientation} $places {
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $top_row] -orientation $orientation
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create [ord::get_db_block] {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin] \
    [[$inst getBBox] xMax] [[$inst getBBox] yMax]
}

# CHANNELS
# The channels between the partitions, and beside the notch above the pocket, carry wires only. The placer packs
# them with cells that the legalizer then cannot move out along so narrow a strip.
set block [ord::get_db_block]
set boxes [lmap name {u_rx0 u_rx1 u_rx2 u_rx3} {[$block findInst $name] getBBox}]
lassign $boxes box0 box1 box2 box3
set die_top [ord::microns_to_dbu $height]
set pocket_top [ord::microns_to_dbu [expr {$notch_floor - $margin_y}]]
odb::dbBlockage_create $block [$box0 xMax] [$box0 yMin] [$box1 xMin] $die_top
odb::dbBlockage_create $block [$box1 xMax] $pocket_top [ord::microns_to_dbu $notch_west] $die_top
odb::dbBlockage_create $block [ord::microns_to_dbu $notch_east] $pocket_top [$box2 xMin] $die_top
odb::dbBlockage_create $block [$box2 xMax] [$box2 yMin] [$box3 xMin] $die_top

# SRAMS
# The covariance SRAMs stand in the pocket under the notch, pins facing each other across the covariance logic,
# 70 um above the partitions' south edges, so that the band's signals enter the pocket under them too: 20 um
# above left the side channels alone and overflowed the pocket's floor (top_grt_8).
# The tracker's two vector SRAMs stand side by side in the band right under the pocket, flush with the south edge
# and between the inner partitions' port columns, so that the tracker's two lanes stay together under the
# covariance. They stand 40 um east of the pocket's centre line, since the west pair's signals pass west of
# them on their way east and overflowed 299 edges there (top_grt_9), and their keep-out is 20 um. The link queue stands at the
# east end of the band, next to the link pins. Band SRAMs are flipped so that their pins face north.
set pocket_west [expr {$notch_west - $channel}]
set pocket_east [expr {$notch_east + $channel}]
set band_top [expr {$band + $floor_channel}]
set middle [expr {($notch_west + $notch_east) / 2}]
set covariance_x [expr {$middle - 351.4}]
place_sram [[ord::get_db_block] findInst u_covariance/u_r_re/u_macro] $covariance_x [expr {$band_top + 80}] MX 10
place_sram [[ord::get_db_block] findInst u_covariance/u_r_im/u_macro] $covariance_x [expr {$band_top + 320}] R0 10
place_sram [[ord::get_db_block] findInst u_tracker/u_vectors_low/u_macro] [expr {$middle - 386.88}] $y1 MX 20
place_sram [[ord::get_db_block] findInst u_tracker/u_vectors_high/u_macro] [expr {$middle + 49.92}] $y1 MX 20
place_sram [[ord::get_db_block] findInst u_link_queue/u_memory/u_macro] [expr {$width - 700}] $y1 MX 10

# ROWS
# Rows stop 4.8 um short of a macro's side and one row short of its top and bottom. At the side that keeps the
# top's wells 5.8 um from the partitions' own (the kit's NBL.c asks 3.2 um), and above and below it keeps the rails
# out of the partitions' Metal1 obstruction and the SRAMs' edge pins.
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# The row pieces left in the channels between the partitions get no supply strap and hold no cells, so they go.
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < [ord::microns_to_dbu 30]} { odb::dbRow_destroy $row }
}

# PINS
# Each ADC bus enters straight above its partition's own pins, clk_core and SYNC on the notch floor, and the rest
# on the south edge: the bus at the west end, the link beside the link queue, which stands flush with the edge,
# and the test ports west of the tracker's SRAMs.
foreach k {0 1 2 3} {
  set inst [[ord::get_db_block] findInst u_rx$k]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match adc* $pin]} continue
    set top_port [string map [list adc_ adc${k}_] $pin]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $top_port -layer Metal4 -location [list $x $height] -pin_size {0.2 1.0} -force_to_die_boundary
  }
}
place_pin -pin_name clk_core -layer Metal4 -location [list $middle $notch_floor] -pin_size {0.4 1.0}
place_pin -pin_name sync_in -layer Metal4 -location [list [expr {$middle + 10}] $notch_floor] -pin_size {0.2 1.0}

set bus [port_names {ahb_* clk_ahb rst_ahb_n}]
set link [port_names {link_* clk_link rst_link_n}]
set test [port_names {rst_core_n test_mode scan_en scan_in* scan_out*}]
# place_pins fails on a die with a notch, so these ports are spread by hand.
spread_pins $bus Metal4 100 600 0
spread_pins $link Metal4 [expr {$width - 895}] [expr {$width - 705}] 0
spread_pins $test Metal4 [expr {$middle - 900}] [expr {$middle - 460}] 0

# SCAN FLOPS
# Flops become scan flops before the grid is built, since scan_replace fails on this kit once it is.
scan_replace

# The clock root's registers go back to the plain flops that synthesis mapped, with their names and connections.
set root_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[clock_root_register [$inst getName]]} { lappend root_flops $inst }
}
set plain 0
foreach inst $root_flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_sdf(.*)$} $master -> kind]} { error "clock root: $name is a $master, not a scan flop" }
  set nets {}
  foreach pin {D Q CLK RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets $pin [$iterm getNet] }
  }
  set scan_nets {}
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend scan_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_df$kind] $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  foreach net $scan_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  incr plain
}
if {$plain != 16} { error "clock root: $plain plain flops, where the clock generator and reset sequence have 16" }
puts "clock root: $plain registers kept as plain flops"

# CLOCK GENERATOR
# The SYNC flops, the dividers, the clk_h and clk_q muxes and the core reset sequence are packed under the clk_core
# pin and held there, so that the divided trees start at the clock root and the divider stop is a short path. The
# link and bus clock muxes and reset synchronizers stay free, near their own ports.
source $::env(FLOW_DIR)/drx_top/root_cells.tcl
set clock_gen {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[root_cell $name]} { lappend clock_gen $inst }
}
set rows {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [ord::microns_to_dbu [expr {$notch_floor - $margin_y - 7.56}]]
      && [$box xMin] < [ord::microns_to_dbu $middle] && [$box xMax] > [ord::microns_to_dbu $middle]} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows [lsort -integer -decreasing -index 0 $rows]
set site [[[lindex $rows 0 1] getSite] getWidth]
set row_x [[[lindex $rows 0 1] getBBox] xMin]
set start [expr {$row_x + ([ord::microns_to_dbu [expr {$middle - 50}]] - $row_x) / $site * $site}]
set end [ord::microns_to_dbu [expr {$middle + 50}]]
# Placement keeps a site free on either side of every cell, so the packed cells stand three sites apart.
set index 0
set x [expr {$start + $site}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_gen] {
  set width [[$inst getMaster] getWidth]
  if {$x + $width + $site > $end} {
    incr index
    set x [expr {$start + $site}]
  }
  lassign [lindex $rows $index] y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + 3 * $site}]
}
puts "clock generator: [llength $clock_gen] cells in [expr {$index + 1}] rows under the clk_core pin"

# POWER
source $::env(FLOW_DIR)/drx_top/pdn.tcl

report_design_area
write_db $out/floorplan.odb
