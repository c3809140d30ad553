source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $out/$stage.odb

# OUTLINES FOR THE PICTURE
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set file [open $out/${stage}_boxes.txt w]
puts $file "die [expr {[[$block getDieArea] xMin] / double($scale)}] [expr {[[$block getDieArea] yMin] / double($scale)}] [expr {[[$block getDieArea] xMax] / double($scale)}] [expr {[[$block getDieArea] yMax] / double($scale)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq "drx_rx"} {
    set kind partition
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  } else {
    set kind [lindex [split [$inst getName] "/."] 0]
    if {![string match "u_*" $kind]} { set kind other }
  }
  puts $file "$kind [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $file
