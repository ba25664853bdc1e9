# SETUP REPAIR
# The stock place stage repairs only slew and fanout, with trees of the
# smallest buffer. Setup repair runs here, so that the placed timing judges
# the logic.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
