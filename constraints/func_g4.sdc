# CLOCKS
# PTA_PERIOD_PS sets the speed grade: 909.1 ps for 1.1 GHz, 1000 ps for the
# 1.0 GHz part. clk_pcie runs with clk_g4, and clk_g3 at half their rate.
set fast_period $::env(PTA_PERIOD_PS)
set slow_period [expr {2 * $fast_period}]
create_clock -name clk_g4 -period $fast_period [get_ports clk_g4]
create_clock -name clk_g3 -period $slow_period [get_ports clk_g3]
create_clock -name clk_pcie -period $fast_period [get_ports clk_pcie]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 30 [get_clocks {clk_g4 clk_pcie}]
set_clock_uncertainty -setup 60 [get_clocks clk_g3]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks {clk_g4 clk_g3 clk_pcie clk_apb}]

# MODE
# Gen4 is selected, so the Gen3 gate of the rate mux is closed. The live Gen4
# enable stays free: OpenSTA passes no rising edge through a gate whose enable
# is held at 1, which would leave the core registers and macros unclocked.
set_case_analysis 0 [get_pins u_rate_mux/u_g3_icg/u_cell/ENA]

# Test mode and scan shift are off in functional operation, and the tester
# clock is held low.
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk}]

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

# PCIe flit stream
set pcie_clock [at_mean_arrival clk_pcie]
set pcie_inputs [get_ports -filter "direction == input" pcie_*]
set pcie_outputs [get_ports -filter "direction == output" pcie_*]
set_input_delay {*}$pcie_clock -max 400 $pcie_inputs
set_input_delay {*}$pcie_clock -min 30 $pcie_inputs
set_output_delay {*}$pcie_clock -max 400 $pcie_outputs
set_output_delay {*}$pcie_clock -min 0 $pcie_outputs

# Transport stream
set core_clock [at_mean_arrival clk_g4]
set tp_inputs [get_ports -filter "direction == input" tp_*]
set tp_outputs [get_ports -filter "direction == output" tp_*]
set_input_delay {*}$core_clock -max 550 $tp_inputs
set_input_delay {*}$core_clock -min 30 $tp_inputs
set_output_delay {*}$core_clock -max 550 $tp_outputs
set_output_delay {*}$core_clock -min 0 $tp_outputs

# APB4
set apb_clock [at_mean_arrival clk_apb]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 30 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# ASYNCHRONOUS INPUTS
# rate_sel only enters the rate controller's synchronizer. The bound keeps the
# wire to its first stage short, and hold has no meaning for an asynchronous pin.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]

# Each reset asserts its synchronizers and the rate mux asynchronously and is
# released through two flops, so only the delay to those flops is bounded.
set_max_delay $fast_period -ignore_clock_latency -from [get_ports {rst_core_n rst_pcie_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pcie_n rst_apb_n}]

# SCAN PORTS
# scan_en is 0, so no register takes its scan input. The scan flops' Liberty
# times SI whatever SE holds, so the inputs are held at 0 to drop those checks.
set_case_analysis 0 [get_ports scan_in*]

# Only the tester samples scan_out, in shift. Here each port is timed against
# the clock of the chain that ends on it, with 40% of that period outside, as
# at the PCIe ports. Before the chains are stitched the ports are tied low and
# get no delay.
foreach port [get_ports scan_out*] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    foreach clock [get_property $start clocks] {
      set chain_clock [at_mean_arrival [get_name $clock]]
      set_output_delay {*}$chain_clock -max [expr {0.4 * [get_property $clock period]}] $port
      set_output_delay {*}$chain_clock -min 0 $port
    }
  }
}

# CROSSINGS: CLK_PCIE AND CORE
# Write pointer of the ingress FIFO and read pointer of the egress FIFO into
# the core. One bit changes a step, so one period of the faster clock bounds
# the skew between bits to less than a capture period.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_pins {u_ingress_fifo/u_wr_pointer_sync/sync_meta*/D u_egress_fifo/u_rd_pointer_sync/sync_meta*/D}]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_pins {u_ingress_fifo/u_wr_pointer_sync/sync_meta*/D u_egress_fifo/u_rd_pointer_sync/sync_meta*/D}]

# Read pointer of the ingress FIFO and write pointer of the egress FIFO into
# clk_pcie, bounded for the same reason.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_g4] -to [get_pins {u_ingress_fifo/u_rd_pointer_sync/sync_meta*/D u_egress_fifo/u_wr_pointer_sync/sync_meta*/D}]
set_false_path -hold -from [get_clocks clk_g4] -to [get_pins {u_ingress_fifo/u_rd_pointer_sync/sync_meta*/D u_egress_fifo/u_wr_pointer_sync/sync_meta*/D}]

# FIFO entries are read at least two reader cycles after the pointer that
# covers them was written, so a bound of one period keeps the data settled.
set_max_delay $fast_period -ignore_clock_latency -from [get_cells u_ingress_fifo/*entry*] -to [get_clocks clk_g4]
set_false_path -hold -from [get_cells u_ingress_fifo/*entry*] -to [get_clocks clk_g4]
set_max_delay $fast_period -ignore_clock_latency -from [get_cells u_egress_fifo/*entry*] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_cells u_egress_fifo/*entry*] -to [get_clocks clk_pcie]

# CROSSINGS: CLK_APB AND CORE
# Four-phase request and acknowledge, each through a two-flop synchronizer,
# and the core reset into the APB side's reset synchronizer.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_pins u_apb/u_request_sync/sync_meta*/D]
set_false_path -hold -from [get_clocks clk_apb] -to [get_pins u_apb/u_request_sync/sync_meta*/D]
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_g4] -to [get_pins u_apb/u_acknowledge_sync/sync_meta*/D]
set_false_path -hold -from [get_clocks clk_g4] -to [get_pins u_apb/u_acknowledge_sync/sync_meta*/D]
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_g4] -to [get_cells u_apb/u_core_active_sync/*]
set_false_path -hold -from [get_clocks clk_g4] -to [get_cells u_apb/u_core_active_sync/*]

# The access is held in clk_apb flops that load only as the request rises and
# keep their value until the acknowledge has dropped. The core copies them at
# the edge after its synchronizer shows the request, at least two core cycles
# after they load, so a bound of one period keeps the copy settled. The bound
# names the copies, which clk_apb reaches only from the held flops, because
# scan replaces the held flops after the floorplan and an exception on them
# is lost there.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_pins {u_apb/reg_write*/D u_apb/reg_addr*/D u_apb/reg_wdata*/D u_apb/reg_strb*/D}]
set_false_path -hold -from [get_clocks clk_apb] -to [get_pins {u_apb/reg_write*/D u_apb/reg_addr*/D u_apb/reg_wdata*/D u_apb/reg_strb*/D}]

# The APB side's view of the core reset returns to the core through a two-flop
# synchronizer, which holds off a request raised before that view fell.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_pins u_apb/u_apb_side_active_sync/sync_meta*/D]
set_false_path -hold -from [get_clocks clk_apb] -to [get_pins u_apb/u_apb_side_active_sync/sync_meta*/D]

# The core's answer is held from the acknowledge until the next request, and
# the APB side takes it once the acknowledge is synchronized.
set_max_delay $fast_period -ignore_clock_latency -from [get_cells u_apb/answer_*] -to [get_clocks clk_apb]
set_false_path -hold -from [get_cells u_apb/answer_*] -to [get_clocks clk_apb]

# CROSSINGS: RATE MUX
# Each side's synchronizers take the select from the core and the other
# side's enable. Both are levels that stay put for many cycles.
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_g3] -to [get_pins u_rate_mux/g4_*_meta*/D]
set_false_path -hold -from [get_clocks clk_g3] -to [get_pins u_rate_mux/g4_*_meta*/D]
set_max_delay $fast_period -ignore_clock_latency -from [get_clocks clk_g4] -to [get_pins u_rate_mux/g3_*_meta*/D]
set_false_path -hold -from [get_clocks clk_g4] -to [get_pins u_rate_mux/g3_*_meta*/D]
