# ECO round on the routed and filled database. It repairs only when setup
# or hold is missed, so that an unchanged design leaves the database as it is.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# MISSES
# The setup and hold figures come from one session for each corner
# (flow/eco_check.tcl).
set setup $::env(ECO_SETUP)
set hold $::env(ECO_HOLD)
utl::info FLW 960 [format "ECO: worst setup %.4f ns at slow, worst hold %.4f ns at fast" $setup $hold]

if { $setup >= 0.0 && $hold >= 0.0 } {
  utl::info FLW 961 "ECO: nothing to repair, the database is kept"
  write_db $::env(ECO_OUTPUT)
} else {
  # REPAIR ROUND
  # Incremental global routing stopped repair on this database (RSZ-0074), so
  # repair works on placement parasitics and the whole design is routed again.
  remove_fillers
  estimate_parasitics -placement
  repair_timing -setup_margin 0.0 -hold_margin 0.02
  detailed_placement
  source $::env(FLOW_DIR)/fastroute.tcl
  source $::env(FLOW_DIR)/global_route.tcl
  global_route
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(ECO_OUTPUT)
  utl::warn FLW 962 "ECO: the database changed, so the GDS must be streamed again from $::env(ECO_OUTPUT)"
}
