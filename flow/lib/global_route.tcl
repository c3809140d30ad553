source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports $scan_enable]
set_propagated_clock [all_clocks]
# Repair only: the SRAMs' input hold read up to 0.18 ns worse after extraction than on estimated wires, so their
# clock pins get 0.2 ns more hold uncertainty.
set_clock_uncertainty -hold 0.25 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *CLK"]
set_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# GLOBAL ROUTE
# GRT_ITERATIONS gives a level more rounds against overflow than the default 30.
set iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]
global_route -congestion_iterations $iterations -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_routed

# REPAIR
# Routed wires move hold at the fast corner, so hold is repaired again with a smaller margin.
global_route -start_incremental
repair_design -slew_margin 40
repair_timing -setup -setup_margin 0.02
# HOLD_REPAIR=0 defers hold repair, for a level whose clock trees still spread too far for it.
if {![info exists ::env(HOLD_REPAIR)] || $::env(HOLD_REPAIR)} {
  repair_timing -hold -hold_margin 0.05 -allow_setup_violations
}
# Diodes for the metal that this level's antenna check cannot see (flow/lib/antenna_diodes.tcl), after the last repair
# that can move a port's loads, and routed with the rest.
source $::env(FLOW_DIR)/lib/antenna_diodes.tcl
port_antenna_diodes
sram_antenna_diodes
# The diodes load the nets that the hold repair has just given a weak delay cell: on rx_route_11 a hold delay cell
# drove an SRAM data pin and its diode at 0.61 ns against the SRAM's 0.6 at slow, so slew is repaired once more.
repair_design -slew_margin 40
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage grt_repaired

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 10
prune_router_diodes
check_placement -verbose
check_antennas

# REPORT
estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
global_connect
write_db $out/grt.odb
