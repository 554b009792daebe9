# CORNER LIBRARIES
# Only one corner is loaded, because with several the fast view takes the
# slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# ROUTED DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The port budgets are taken against the built tree.
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# VIEW
if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_NAME) -cell_name pta $::env(VIEW_LIB)
} else {
  write_sdc -digits 3 $::env(VIEW_SDC_OUT)
}
