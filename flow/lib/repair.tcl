# Timing repair can string dozens of one-drive rebuffer cells on a path and then fail on it: on top_cts_19 a chain
# of 44 put the clk_core path from sync_delayed to restart_count 3.26 ns over setup. Chains of at least
# min_length rebuffer cells, each driving the next, are taken out again after a setup repair.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set has_upper {}
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        dict set next [[$iterm getInst] getName] [$inst getName]
        dict set has_upper [$inst getName] 1
      }
    }
  }
  set names {}
  set chains 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *rebuffer* $name] || [dict exists $has_upper $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
    if {[llength $chain] >= $min_length} {
      lappend names {*}$chain
      incr chains
    }
  }
  # remove_buffers with no names strips every buffer, the clock trees too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chains of $min_length or more: $chains chains, [llength $names] cells removed"
}
