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
rename set_layers kit_set_layers
proc set_layers {} {
  kit_set_layers
  set_global_routing_layer_adjustment Metal5 0.05
}

# Scan chains: chain 2k+i runs through partition k's chain i and ends in top flops
set scan_chains {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend scan_chains [list u_rx[expr {$index / 2}]/scan_out\[[expr {$index % 2}]\] scan_out\[$index\]]
}
set scan_enable scan_en
