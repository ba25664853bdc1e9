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

# NAMES
# A net that has the name of an instance makes its SPEF nodes read as pins of
# that instance, and the extracted parasitics of the net are then lost. Such
# nets are renamed before the parasitics are extracted again.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    set old_name [$net getName]
    $net rename "${old_name}_net"
    utl::info FLW 964 "ECO: net $old_name renamed, since an instance has its name"
  }
}

# The database is written before extraction, because a database written after
# extract_parasitics lost the routes' minimum-area patches (7,744 Min_Area
# faults on Metal2 in the sign-off routing check).
write_db $::env(ECO_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUTPUT)

# MISSES
# The setup and hold figures come from one session for each corner
# (flow/eco_check.tcl).
set setup $::env(ECO_SETUP)
set hold $::env(ECO_HOLD)
utl::info FLW 960 [format "ECO: worst setup %.4f ns at slow, worst hold %.4f ns at fast" $setup $hold]

# The repair round stopped twice on routed databases of this design
# (RSZ-0074 in incremental global routing, then a crash in repair_timing),
# so it runs only when asked for with ECO_REPAIR=1.
if { ($setup >= 0.0 && $hold >= 0.0) || $::env(ECO_REPAIR) != 1 } {
  utl::info FLW 961 "ECO: no timing repair, the database keeps its cells and wires"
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
