source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
source $::env(FLOW_DIR)/lib/extract.tcl

read_db $out/final.odb
set_layers

# PARASITICS
# One extraction with the kit's rules and sign-off's via resistances, written as it is (typ) and scaled to each
# corner that sign-off times: capacitance 12% over nominal at slow and 12% under at fast.
extract_corners handoff/$design

# PIN LOADS
# The cells and macros on each pin's net, from which flow/lib/lef_antenna.py adds the antenna areas to the LEF.
set file [open $out/handoff/pin_loads.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in {sg13g2_fill_1 sg13g2_fill_2}} continue
    puts $file "[$bterm getName] [$master getName] [[$iterm getMTerm] getName]"
    incr loads
  }
  if {$loads == 0} { puts $file "[$bterm getName] none none" }
}
close $file
