source [file dirname [info script]]/l_outline.tcl

# STARTING UTILIZATION
set target 52.0
set tolerance 0.5
set floorplan [read_block $::env(FLOORPLAN_ODB)]
set start [utilization_pct $floorplan]

# PLACED DATABASE
set block [read_block $::env(ODB)]
lassign [placed_areas $block] cells macros
set l_core [l_core_area $block]
set core [$block getCoreArea]
set box_core [expr { [um $block [$core dx]] * [um $block [$core dy]] }]

puts [format "%-34s %12.0f um2" "standard cells" $cells]
puts [format "%-34s %12.0f um2" "macros" $macros]
puts [format "%-34s %12.0f um2" "L core" $l_core]
puts [format "%-34s %12.0f um2" "core box" $box_core]
puts [format "%-34s %12.2f %%" "utilization over the L core" [expr { 100.0 * ($cells + $macros) / $l_core }]]
puts [format "%-34s %12.2f %%" "utilization over the core box" [expr { 100.0 * ($cells + $macros) / $box_core }]]

if { abs($start - $target) <= $tolerance } {
  puts [format "PASS starting utilization: %.2f%% of the L core at the floorplan (target %.0f%% +/- %.1f)" $start $target $tolerance]
} else {
  puts [format "FAIL starting utilization: %.2f%% of the L core at the floorplan (target %.0f%% +/- %.1f)" $start $target $tolerance]
  exit 1
}
