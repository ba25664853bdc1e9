# CORE RESET SYNCHRONIZER
# The core reset synchronizer releases 4,221 reset pins over the whole L, and
# in run full-2 the last of them missed recovery by 0.173 ns at the slow
# corner, through a buffer tree that started at the left edge beside the
# reset port. Its cells move to the centroid of the pins they release before
# the placed netlist is buffered, so that the tree starts in the middle. The
# wire from the port to the synchronizer carries only the assertion, whose
# path is a crossing.
set block [ord::get_db_block]
set sync_cells {}
foreach inst [$block getInsts] {
  if { [string match "u_core_reset_sync.*" [$inst getName]] } {
    lappend sync_cells $inst
  }
}
if { $sync_cells eq {} } {
  utl::error FLW 975 "No cell of u_core_reset_sync found"
}

# The released reset is the net with the most sinks that these cells drive,
# directly or through the gates that lift it in scan mode (up to three).
set reset_net ""
set reset_path {}
set reset_sinks 0
set frontier {}
foreach inst $sync_cells {
  lappend frontier [list $inst {}]
}
for { set hop 0 } { $hop <= 3 } { incr hop } {
  set next_frontier {}
  foreach entry $frontier {
    lassign $entry inst path
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" } {
        continue
      }
      set sinks [llength [$net getITerms]]
      if { $sinks > $reset_sinks } {
        set reset_net $net
        set reset_path $path
        set reset_sinks $sinks
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if { [$load isInputSignal] && ![[$gate getMaster] isSequential] && $gate ni $path } {
          lappend next_frontier [list $gate [concat $path [list $gate]]]
        }
      }
    }
  }
  set frontier $next_frontier
}
if { $reset_net eq "" || $reset_sinks < 1000 } {
  utl::error FLW 976 "u_core_reset_sync drives no reset net of 1000 sinks or more"
}
set sync_cells [concat $sync_cells $reset_path]

set sum_x 0.0
set sum_y 0.0
set counted 0
foreach iterm [$reset_net getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr counted
    }
  }
}
set x [expr { round($sum_x / $counted) }]
set y [expr { round($sum_y / $counted) }]
foreach inst $sync_cells {
  $inst setLocation $x $y
}
utl::info FLW 977 [format "%d cells of u_core_reset_sync and its output gates moved to the centroid of %d reset pins of %s, (%.1f, %.1f) um" \
  [llength $sync_cells] $counted [$reset_net getName] [expr { double($x) / [$block getDbUnitsPerMicron] }] [expr { double($y) / [$block getDbUnitsPerMicron] }]]
