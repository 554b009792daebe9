# Timing of the placed design under one mode's constraints, ideal clocks
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORTS_DIR)/place_$::env(MODE_NAME).txt w]
foreach corner {slow fast} {
  puts $out [format "%s setup WNS %-4s %.1f ps (TNS %.1f ps)" $::env(MODE_NAME) $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
}
close $out
report_checks -path_delay max -corner slow -group_path_count 1 -format end >> $::env(REPORTS_DIR)/place_$::env(MODE_NAME).txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} > $::env(REPORTS_DIR)/place_$::env(MODE_NAME)_worst.txt
