kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 2.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_g4"
modes = ["func_g4", "func_g3"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_g3"
modes = ["func_g4", "func_g3"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_pcie"
modes = ["func_g4", "func_g3"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func_g4", "func_g3"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "pcie_*"
modes = ["func_g4", "func_g3"]
input_ns = [0.030, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tp_*"
modes = ["func_g4"]
input_ns = [0.030, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tp_*"
modes = ["func_g3"]
input_ns = [0.030, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func_g4", "func_g3"]
input_ns = [0.030, 4.500]
output_ns = [0.0, 4.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_ingress_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_egress_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_nak_replay_cycles"
max = 8

[[goal]]
figure = "bench_g3_ingress_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_g3_egress_cycles_per_flit"
max = 8.0

# Outline at 52% starting utilization of the clock-gated netlist: 5,834.6 um2
# of cells and 3,932.5 um2 of macros, 2:1 with the south edge long, core
# 1.08 um inside the die on 357 whole rows (die 197.10 x 98.55 um).
[[goal]]
figure = "die_area_um2"
min = 19414
max = 19434
