# Setup repair on the legal placement, over both corners. Hold waits for the
# clock tree. The list of barred cells is not kept in the database, so it is
# set again.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
