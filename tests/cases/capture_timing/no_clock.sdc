# MODE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {pcie_* apb_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" tp_*]
