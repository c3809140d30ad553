# Cell area, register count and register bounding box of each top unit in a placed or routed database.
# DATABASE names the database; the table goes to standard output.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set cells {}
set areas {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit] || [string first / [$inst getName]] < 0} { set unit top }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr cells $unit
  if {![dict exists $areas $unit]} { dict set areas $unit 0.0 }
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  if {[$master isSequential]} {
    lassign [$inst getLocation] x y
    dict lappend registers $unit [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
# The box holds every register, and the inner box the middle 80% of them along each axis.
puts [format "%-16s %7s %10s %6s  %-22s %s" unit cells area_um2 regs "box x1 y1 x2 y2 (um)" "inner box"]
foreach unit [lsort [dict keys $cells]] {
  set box -
  set inner -
  if {[dict exists $registers $unit]} {
    set points [dict get $registers $unit]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set box [format "%.0f %.0f %.0f %.0f" [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    set low [expr {[llength $xs] / 10}]
    set high [expr {[llength $xs] - 1 - [llength $xs] / 10}]
    set inner [format "%.0f %.0f %.0f %.0f" [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  }
  puts [format "%-16s %7d %10.0f %6d  %-22s %s" $unit [dict get $cells $unit] [dict get $areas $unit] \
    [expr {[dict exists $registers $unit] ? [llength [dict get $registers $unit]] : 0}] $box $inner]
}
