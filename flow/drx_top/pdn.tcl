add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on Metal1 under TopMetal1 straps, with horizontal TopMetal2 straps over all, which are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them at a finer pitch.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITION GRID
# The cell grid's TopMetal2 straps run on across each partition and are joined to its TopMetal1 supply pins.
define_pdn_grid -name partition -macro -cells {drx_rx} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# pdngen also lays the cell grid's TopMetal1 straps across the partitions, where they join nothing, so those
# segments are removed. The vias on them stay where a partition's own TopMetal1 pin lies underneath.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "drx_rx"} continue
  set outline [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
        if {[$sbox xMin] >= [$outline xMin] && [$sbox xMax] <= [$outline xMax]
            && [$sbox yMin] >= [$outline yMin] && [$sbox yMax] <= [$outline yMax]} {
          odb::dbSBox_destroy $sbox
        }
      }
    }
  }
}

# STRAPS BESIDE THE NOTCH
# The rows above the partitions have their own TopMetal1 segments and TopMetal2 straps, which reach the rest of
# the grid only through the TopMetal1 straps in the channels beside the notch. The regular pitch leaves one net
# without a strap in each of these channels, so a strap of the missing net is added there, joined to every
# TopMetal2 strap of its net that crosses it.
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set via_top ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match via6_7_4000_6000* [[$sbox getBlockVia] getName]]} {
      set via_top [$sbox getBlockVia]
    }
  }
}
if {$via_top eq ""} { error "no TopMetal1 to TopMetal2 via on VDD to copy" }
set strap_bottom [ord::microns_to_dbu [expr {$notch_floor - $margin_y - 160}]]
set strap_top [ord::microns_to_dbu [expr {$height - $margin_y}]]
set half [ord::microns_to_dbu 2.0]
set gap [ord::microns_to_dbu 2.0]
foreach {west east} [list [$box1 xMax] [ord::microns_to_dbu $notch_west] [ord::microns_to_dbu $notch_east] [$box2 xMin]] {
  set taken {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $tm1} continue
        if {[$sbox xMax] > $west && [$sbox xMin] < $east && [$sbox yMax] > $strap_bottom} {
          dict set taken $net_name [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    if {[dict exists $taken $net_name]} continue
    set other [dict get $taken [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
    set centre [expr {[lindex $other 0] - $west > $east - [lindex $other 1] ?
      ($west + [lindex $other 0]) / 2 : ([lindex $other 1] + $east) / 2}]
    set centre [expr {$centre / 10 * 10}]
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $tm1 [expr {$centre - $half}] $strap_bottom [expr {$centre + $half}] $strap_top STRIPE
    set joins 0
    foreach strap [$net getSWires] {
      foreach sbox [$strap getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
        if {[$sbox xMin] > $centre || [$sbox xMax] < $centre || [$sbox yMin] < $strap_bottom || [$sbox yMax] > $strap_top} continue
        odb::dbSBox_create $swire $via_top $centre [expr {([$sbox yMin] + [$sbox yMax]) / 2}] STRIPE
        incr joins
      }
    }
    puts [format "notch strap: %s at x %.2f um, %d joins" $net_name [ord::dbu_to_microns $centre] $joins]
  }
}
