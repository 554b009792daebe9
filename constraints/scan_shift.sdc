# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Shift: scan_clk reaches every register through the test muxes and the scan
# gate of the rate mux. test_mode is held on the port and not on the gate's
# enable. OpenSTA then passes no rising edge through that gate, but sign-off
# times the gate itself, and the layout flow leaves test_mode free.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The tester holds the functional clocks low during shift.
set_case_analysis 0 [get_ports {clk_g4 clk_g3 clk_pcie clk_apb}]

# The tester holds every reset released during shift. test_mode takes the
# reset synchronizers out of the path, and the flops of the rate mux and the
# synchronizers keep their asynchronous reset.
set_case_analysis 1 [get_ports {rst_core_n rst_pcie_n rst_apb_n}]

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {pcie_* apb_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" tp_*]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The replay SRAMs and hold register files have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x* */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x* */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan_clock -max 4500 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 30 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# Functional ports, driven and sampled by the tester
set test_inputs [get_ports -filter "direction == input" {pcie_* tp_* apb_*}]
set test_outputs [get_ports -filter "direction == output" {pcie_* tp_* apb_*}]
set_input_delay {*}$scan_clock -max 4500 $test_inputs
set_input_delay {*}$scan_clock -min 30 $test_inputs
set_output_delay {*}$scan_clock -max 4500 $test_outputs
set_output_delay {*}$scan_clock -min 0 $test_outputs

# ASYNCHRONOUS INPUTS
# rate_sel only enters the rate controller's synchronizer. The bound keeps the
# wire to its first stage short, and hold has no meaning for an asynchronous pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
