source $::env(FLOW_DIR)/lib/kit.tcl

set design drx_top
set out $::env(OUT_DIR)
set top_layer TopMetal1
set sdc_func $::env(CONSTRAINTS_DIR)/drx_top_func.sdc
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

read_kit $macros drx_rx

# ROUTING LAYERS
# Over the tracker's vector SRAMs, which block Metal1 to Metal4, only Metal5 runs across the band, and the SRAM grid's
# Metal5 straps take a sixth of it. With the kit's adjustment of 0.15 there, global route left 139 edges of overflow
# (Metal5 107, Metal3 32) in the column x = 1,900 to 2,100 um beside the low SRAM (top_grt_11), at 34% Metal5 use
# over the whole top. The top reserves 0.05 of Metal5: that routed the same tree stage with no overflow (top_grt_12).
#
# WIRE ESTIMATE
# The platform's layer values come from small designs. On the covariance's long paths the placement estimate read
# a register's arrival at 27.79 ns where the sign-off extraction of the routed layout read 33.06 ns at slow
# (top_route_6); capacitance 1.4 times the platform's with 20 ohm vias read 32.87 ns. The estimate before routing
# takes those values at slow, and the same ratio to the extraction's corner scales at typ and fast (1.12, 1.0 and
# 0.88 of the rules' nominal), so that repair and the tree's balance see the delays that sign-off sees.
rename set_layers kit_set_layers
set wire_scale {slow 1.4 typ 1.25 fast 1.1}
proc set_layers {} {
  kit_set_layers
  set_global_routing_layer_adjustment Metal5 0.05
  set layer_rc {Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04 Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 8.57431E-05}
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  foreach corner $corners {
    set k [dict get $::wire_scale $corner]
    foreach {layer r c} $layer_rc {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $k}]
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $k}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $k}]
    foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -corner $corner -via $via -resistance 20.0E-3 }
    set_layer_rc -corner $corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc -corner $corner -via TopVia2 -resistance 2.2E-3
  }
}

# Scan chains: chain 2k+i runs through partition k's chain i and ends in top flops
set scan_chains {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend scan_chains [list u_rx[expr {$index / 2}]/scan_out\[[expr {$index % 2}]\] scan_out\[$index\]]
}
set scan_enable scan_en
# Sources of the crossings that sign-off's crossing check follows: none ends a scan chain, since it would then
# drive a scan output port (top_route_7 ended chains 1 and 4 on bus_wdata and read_gray).
set scan_end_barred {u_ahb_slave/bus_request* u_ahb_slave/bus_offset* u_ahb_slave/bus_wdata* u_ahb_slave/bus_write*
  u_link_queue/flush_ack* u_link_queue/flush_request* u_link_queue/link_flag* u_link_queue/publish_gray*
  u_link_queue/publish_pointer* u_link_queue/read_gray* u_link_queue/read_pointer* u_regs/bus_ack* u_regs/bus_rdata*
  u_regs/bus_error* u_reset_ctrl/core_reset_n*}
# The scan output ports are timed on clk_core, so no chain ends on a register of the bus or link clock either
# (top_route_9 ended chain 1 on u_ahb_slave/phase_offset[3], a clk_ahb register that no crossing names).
set scan_end_barred_clocks {clk_ahb clk_link}

# CLOCK ROOT REGISTERS
# The clock generator's registers and the core reset request's run on the clk_core root, beside the dividers and
# ahead of the balanced trees, so that every path into the dividers starts and ends at the root (review case C4).
# core_reset_n, which clears the core, stays on the balanced tree. They stay plain flops, off the scan chains: a
# chain step between the root and the trees would need a hold delay of the whole insertion in both modes, and the
# dividers are bypassed in shift anyway.
set clock_root_patterns {u_clock_gen/*$_* u_reset_ctrl/u_core_request/*$_* u_reset_ctrl/stop_age*$_*}
proc clock_root_register {name} {
  foreach pattern $::clock_root_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Scan segments: the link clock's registers run as one segment between clk_h registers, and the bus clock's
# between clk_q registers, the partners with which the SDC bounds each one's crossings (flow/lib/scan.tcl).
set scan_segments {clk_link clk_h clk_ahb clk_q}

# Inputs that the functional SDC leaves untimed by exception, and the shift mode times
set func_untimed_inputs {scan_in*}
