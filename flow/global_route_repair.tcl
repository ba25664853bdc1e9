# SLEW AND CAPACITANCE
# Timing repair after global routing resizes, clones and buffers, and in the
# first routed run it left inverters driving up to 497 fF. Slew and
# capacitance are repaired once more, and the changed nets routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
