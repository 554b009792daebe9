# Setup repair on the legal placement, over both corners. Hold waits for the
# clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
