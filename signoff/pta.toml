include = "signoff/pta.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/pta.v"
def = "build/flow/results/asap7/pta/base/6_final.def"
gds = "build/flow/results/asap7/pta/base/6_final.gds"

# MODES
[[mode]]
name = "func_g4"
sdc = ["constraints/func_g4.sdc"]

[[mode]]
name = "func_g3"
sdc = ["constraints/func_g3.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Every input is driven like the data ports, clocks included.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rate_sel"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

# The tester runs scan_clk at 100 MHz from outside the block, as the system
# fabric runs clk_apb, so shift takes the APB budget of 4.5 ns each way. In
# shift the tester also drives and samples the functional ports.
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.030, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 4.5]
load_ff = 4

[[timing.port]]
name = "scan_out*"
load_ff = 4

[[timing.port]]
name = "pcie_*"
modes = ["scan_shift"]
input_ns = [0.030, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tp_*"
modes = ["scan_shift"]
input_ns = [0.030, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.030, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"
