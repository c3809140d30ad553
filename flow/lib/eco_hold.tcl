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
report_corner_stage eco_hold_repaired
eco_close eco_hold {}
write_db $out/eco_hold.odb
