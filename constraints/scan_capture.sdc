# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Capture: test_mode puts scan_clk on every domain through the test muxes and
# the scan gate of the rate mux, so the core, clk_pcie and clk_apb registers
# all take the same pulse. The paths between them, asynchronous in the
# functional modes, are therefore timed here as paths of scan_clk.
set_case_analysis 1 [get_ports test_mode]

# scan_en low selects each flop's functional input and hands the register
# gates back to their own enables.
set_case_analysis 0 [get_ports scan_en]

# The tester holds the functional clocks low in capture as in shift.
set_case_analysis 0 [get_ports {clk_g4 clk_g3 clk_pcie clk_apb}]

# The tester holds every reset released in capture. test_mode takes the reset
# synchronizers out of the path, so a reset pulse here would reach the
# registers unsynchronized.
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

# Functional ports, driven and sampled by the tester
set test_inputs [get_ports -filter "direction == input" {pcie_* tp_* apb_*}]
set test_outputs [get_ports -filter "direction == output" {pcie_* tp_* apb_*}]
set_input_delay {*}$scan_clock -max 4500 $test_inputs
set_input_delay {*}$scan_clock -min 30 $test_inputs
set_output_delay {*}$scan_clock -max 4500 $test_outputs
set_output_delay {*}$scan_clock -min 0 $test_outputs

# Each chain's last flop captures and drives scan_out, which the tester
# samples in the first shift cycle after capture.
set_output_delay {*}$scan_clock -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# ASYNCHRONOUS INPUTS
# rate_sel only enters the rate controller's synchronizer. The bound keeps the
# wire to its first stage short, and hold has no meaning for an asynchronous pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]
