# The hand-off SDC writer on the two-flop case at the kit's typical corner. SDC names the case SDC; the resolved
# file and its port slacks are written to the working folder under that file's name.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set cases [file dirname [info script]]
set name [file rootname [file tail $::env(SDC)]]

read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_verilog $cases/handoff_sdc_case.v
link_design handoff_sdc_case

source $::env(FLOW_DIR)/lib/resolve_sdc.tcl
set ::clock_tree_built 1
trace_sdc_commands
read_sdc $::env(SDC)

write_resolved_sdc $name.sdc "handoff_sdc_case at the typical corner"
write_port_slacks $name.slacks
