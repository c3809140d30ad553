source [file dirname [info script]]/load_level.tcl
source [file dirname [info script]]/clock_figures.tcl
source [file dirname [info script]]/path_groups.tcl

set groups_out [setting GROUPS_OUT]

# The blocks enter as their Liberty views, whose cells must be the level's hardened instances.
set abstracts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell eq "" || [get_property $cell liberty_cell] eq ""} {
      puts "FAIL [$inst getName] has no timing view"
      exit 2
    }
    lappend abstracts [$inst getName]
  }
}
puts "blocks from their views: [expr {[llength $abstracts] ? [join $abstracts {, }] : {none}}]"

set rows [group_slacks]
if {![llength $rows]} {
  puts "FAIL no timed path in $level"
  exit 2
}
write_group_slacks $groups_out abstract $corner $rows
puts "LEVEL TIMING WRITTEN $groups_out"
