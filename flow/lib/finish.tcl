source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/clock_report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl

# ROUTED names the routed stage that the outputs come from: route, or eco after a repair on the routed database.
read_db $out/[expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "route"}].odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layers

# OUTPUTS
# Written before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/final.v

# EXTRACTION
extract_corners final

# REPORT
report_stage final
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
