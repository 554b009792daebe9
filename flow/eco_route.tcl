# Detailed route of the nets that the patch touched. Every other net keeps its
# wires unless the router must move one to clear a rule.
read_db $::env(ECO_INPUT_DB)

detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
write_db $::env(ECO_OUTPUT_DB)
