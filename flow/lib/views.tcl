source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

read_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set_layers
# The extraction that sign-off uses (flow/lib/extract.tcl): the kit's via resistances and the corner's capacitance
# scaling. A nominal extraction here wrote views that read the partition's outputs up to 0.9 ns early at slow and
# its ADC inputs' hold 0.27 ns short (runs/views_extraction.rst).
source $::env(FLOW_DIR)/lib/extract.tcl
extract_corners views

# The clock ports' driving cell would be counted into every arc of the model, so the clocks enter with a sharp edge.
set_input_transition 0.05 [get_ports {clk_core clk_h clk_q}]

set corner $::env(CORNERS)
write_timing_model $out/${design}_final_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/${design}_final.lef
}
