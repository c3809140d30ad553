source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/resolve_sdc.tcl

set mode $::env(MODE)
set corner $::env(CORNERS)
set name ${design}_${mode}_$corner

# DESIGN
# The routed level with this corner's hand-off parasitics, which flow/lib/handoff.tcl writes
read_db $out/final.odb
read_spef $out/handoff/${design}_$corner.spef

# COMMITTED SDC
# Read after the parasitics and with the clocks propagated, as sign-off reads it, so that each at_mean_arrival
# chooses its register by this corner's extracted latencies.
set ::clock_tree_built 1
trace_sdc_commands
read_sdc $::env(CONSTRAINTS_DIR)/${design}_$mode.sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# RESOLVED SDC
write_resolved_sdc $out/handoff/$name.sdc "$design hand-off constraints, $mode mode, $corner corner"
write_port_slacks $out/handoff_sdc_${mode}_$corner.slacks

# STANDALONE READING
# The written file is read in a plain sta with the hand-off netlist, this corner's Liberty and parasitics, and
# must time every port as this session does.
set ::env(LIBERTY) [lmap library [get_libs *] { get_property $library filename }]
set ::env(NETLIST) $out/handoff/$design.v
set ::env(DESIGN) $design
set ::env(SPEF) $out/handoff/${design}_$corner.spef
set ::env(SDC) $out/handoff/$name.sdc
set ::env(SLACKS) $out/handoff_sdc_${mode}_$corner.slacks
if {[catch { exec sta -no_init -exit $::env(FLOW_DIR)/lib/handoff_sdc_check.tcl 2>@1 } output]} {
  puts $output
  error "$name.sdc does not stand alone"
}
puts [lindex [split [string trim $output] "\n"] end]
