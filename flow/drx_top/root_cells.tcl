# Cells packed under the clk_core pin: the clock generator, and the registers of the core reset sequence beside it.
# The reset sequence's gates stay free, since repair sizes them up for the reset nets that they drive.
proc root_cell {name} {
  foreach free {u_clock_gen/u_clk_link_mux* u_clock_gen/u_clk_ahb_mux* u_reset_ctrl/u_link_reset*
      u_reset_ctrl/u_ahb_reset* u_reset_ctrl/u_core_ready_ahb*} {
    if {[string match $free $name]} { return 0 }
  }
  return [expr {[string match u_clock_gen/* $name] || [string match {u_reset_ctrl/*$_DFF*} $name]}]
}
