# A hand-off SDC in a plain sta, as chip integration reads it. LIBERTY lists the views, SPEF may be empty, and
# SLACKS holds the port slacks of the session that wrote the file.
proc fail {message} {
  puts "FAIL $::env(SDC): $message"
  exit 1
}

# The file must stand alone, so it may read no other file.
proc source {args} { error "it sources [lindex $args end]" }

foreach library $::env(LIBERTY) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }
if {[catch { read_sdc $::env(SDC) } message]} { fail "does not load alone: $message" }

# REFERENCE PINS
# A reference pin loads, but chip integration's timer may not hold the register that it names.
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
file delete $written
if {[regexp -line {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> pin]} { fail "keeps the reference pin $pin" }

# PORT SLACKS
# Every port is timed as in the session that wrote the file, to half a picosecond.
set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] $port }
set stream [open $::env(SLACKS)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $lines]} { fail "no port slacks in $::env(SLACKS)" }
set misses {}
foreach line $lines {
  lassign $line name expected_max expected_min
  if {![dict exists $ports $name]} { fail "no port $name in $::env(DESIGN)" }
  set port [dict get $ports $name]
  foreach {side expected} [list max $expected_max min $expected_min] {
    set slack [get_property $port slack_$side]
    if {$slack eq $expected} continue
    if {[string is double -strict $slack] && [string is double -strict $expected]
        && abs($slack - $expected) <= 0.0005} continue
    lappend misses "$name $side $slack (written from $expected)"
  }
}
if {[llength $misses]} { fail "[llength $misses] port slacks differ: [join [lrange $misses 0 9] {, }]" }
puts "PASS $::env(SDC): loads alone with no reference pin, and its [llength $lines] ports time as written"
