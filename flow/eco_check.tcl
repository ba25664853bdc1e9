# Worst slack and electrical misses of the routed database at one corner, in
# a session of its own, because several corners in one session mix clock
# latencies.
set corner $::env(ECO_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
# Port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set delay [expr { $corner eq "slow" ? "max" : "min" }]
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
if { [llength $paths] == 0 } {
  utl::error FLW 963 "ECO: no timed path at the $corner corner"
}
set worst 1e9
foreach path $paths {
  set worst [expr { min($worst, [get_property $path slack]) }]
}
puts [format "ECO %s %s slack %.4f" $corner [expr { $delay eq "max" ? "setup" : "hold" }] $worst]
puts [format "ECO %s slew misses %d" $corner [sta::max_slew_violation_count]]
puts [format "ECO %s capacitance misses %d" $corner [sta::max_capacitance_violation_count]]
