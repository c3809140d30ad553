set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(THREADS)

set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
  typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
}

# Reads the views of the cells and of the macros named, at both corners unless CORNERS names one.
# Blocks are hardened levels, read as their routed views under build/. The cells' Liberty is the one that sign-off
# reads, in the flow's platform folder (revision 0.1.3); the kit's libs.ref holds revision 0.1.4, whose pin
# capacitance ranges put hold up to 0.04 ns apart from sign-off's (runs/targets_liberty.rst).
proc read_kit {macros {blocks {}}} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::corner_views $corner] cells suffix
    read_liberty -corner $corner $::platform/lib/$cells.lib
    foreach macro $macros {
      read_liberty -corner $corner $::kit/sg13g2_sram/lib/$macro$suffix.lib
    }
    foreach block $blocks {
      read_liberty -corner $corner $::env(BUILD_DIR)/$block/${block}_final_$corner.lib
    }
  }

  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $::kit/sg13g2_sram/lef/$macro.lef
  }
  foreach block $blocks {
    read_lef $::env(BUILD_DIR)/$block/${block}_final.lef
  }
}

# Signal and clock routing from Metal2 up to the level's top layer
proc set_layers {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal Metal2-$::top_layer -clock Metal2-$::top_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::top_layer 0.15
}

# Cell tracks: the platform's pitches miss the cells' grid.
proc make_cell_tracks {} {
  make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
