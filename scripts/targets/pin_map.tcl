source [file dirname [info script]]/common.tcl

set database [readable [setting DATABASE]]
set pins_out [setting PINS_OUT]

read_db $database
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }

# SIDES
# A pin on the die's outline lies on the north, south, east or west edge, or on the notch's floor or walls.
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x {}
set notch_floor $height
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[um [$point getY]] > 0 && [um [$point getY]] < $height} {
    lappend notch_x [um [$point getX]]
    set notch_floor [um [$point getY]]
  }
}
if {[llength $notch_x] < 2} {
  puts "FAIL the die of $database has no notch"
  exit 2
}
set notch_west [tcl::mathfunc::min {*}$notch_x]
set notch_east [tcl::mathfunc::max {*}$notch_x]

proc side {x1 y1 x2 y2} {
  global width height notch_west notch_east notch_floor
  if {$y1 <= 0} { return south }
  if {$x1 <= 0} { return west }
  if {$x2 >= $width} { return east }
  if {$y2 >= $height} { return north }
  if {$x1 >= $notch_west && $x2 <= $notch_east && $y2 >= $notch_floor} { return notch }
  return ""
}

# PINS
set out [open $pins_out w]
puts $out "# database $database die $width $height notch $notch_west $notch_east $notch_floor"
set failures 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [um [$box xMin]]
      set y1 [um [$box yMin]]
      set x2 [um [$box xMax]]
      set y2 [um [$box yMax]]
      # Supply pins are the straps over the core.
      if {[$bterm getSigType] in {POWER GROUND}} {
        set edge area
      } else {
        set edge [side $x1 $y1 $x2 $y2]
      }
      if {$edge eq ""} {
        puts "FAIL pin $name at ($x1, $y1) is not on the die's outline"
        incr failures
        continue
      }
      puts $out [format "pin %s %s %s %s %s %.3f %.3f %.3f %.3f" $name [string tolower [$bterm getIoType]] \
        [string tolower [$bterm getSigType]] $edge [[$box getTechLayer] getName] $x1 $y1 $x2 $y2]
      incr shapes
    }
  }
  if {$shapes == 0} {
    puts "FAIL port $name has no pin shape in $database"
    incr failures
  }
}
close $out

if {$failures} {
  puts "PIN MAP FAILED: $failures"
  exit 1
}
puts "PIN MAP WRITTEN: $pins_out, [llength [$block getBTerms]] ports"
