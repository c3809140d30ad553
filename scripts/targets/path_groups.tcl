# Worst and total negative slack of every path group, setup and hold, shared by the level and flat sessions,
# which source clock_figures.tcl first. Returns one row a group: {group setup setup_total setup_end hold
# hold_total hold_end}, with "" where a group has no path of that kind.

proc group_slacks {} {
  puts "\ngroup              setup WNS   setup TNS    hold WNS    hold TNS  (ns)"
  # The group names come back as one string, in which two of them hold a space.
  set raw " [sta::path_group_names] "
  set group_names {}
  foreach special {{gated clock} {path delay}} {
    if {[string first " $special " $raw] >= 0} {
      lappend group_names $special
      set raw [string map [list " $special " " "] $raw]
    }
  }
  set rows {}
  foreach group [concat [lsort $raw] $group_names] {
    set row [list $group]
    foreach side {max min} {
      set worst ""
      set total 0.0
      set end ""
      foreach path_end [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1 -sort_by_slack] {
        set slack [ns [$path_end slack]]
        if {$worst eq ""} {
          set worst $slack
          set end [get_full_name [$path_end pin]]
        }
        if {$slack < 0} { set total [expr {$total + $slack}] }
      }
      lappend row $worst $total $end
    }
    lassign $row - setup setup_total - hold hold_total -
    if {$setup eq "" && $hold eq ""} continue
    set shown [lmap value [list $setup $hold] {expr {$value eq "" ? "-" : [format %.3f $value]}}]
    puts [format "%-16s %10s  %10.3f  %10s  %10.3f" $group [lindex $shown 0] $setup_total [lindex $shown 1] $hold_total]
    lappend rows $row
  }
  return $rows
}

# One line a group and check, for the comparison of sessions: group LABEL CORNER CHECK GROUP WNS TNS ENDPOINT.
proc write_group_slacks {path label corner rows} {
  set out [open $path w]
  foreach row $rows {
    lassign $row group setup setup_total setup_end hold hold_total hold_end
    foreach check {setup hold} worst [list $setup $hold] total [list $setup_total $hold_total] \
        end [list $setup_end $hold_end] {
      if {$worst eq ""} continue
      puts $out [format "group %s %s %s %s %.3f %.3f %s" $label $corner $check [string map {" " _} $group] $worst \
        $total $end]
    }
  }
  close $out
}
