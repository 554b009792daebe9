# The floorplan step repairs timing without reading the list of barred
# cells, so the list is set before it.
set_dont_use $::env(DONT_USE_CELLS)
