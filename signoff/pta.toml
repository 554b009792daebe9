# The feed points of the IR-drop check are generated from the routed DEF
# (make power-sources), where the chip's M8 straps cross the M7 straps.
include = ["signoff/pta.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# A trial layout in another build folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pta.v"
def = "$flow/results/asap7/pta/base/6_final.def"
gds = "$flow/results/asap7/pta/base/6_final.gds"

# RELEASE 1.4 FOOTPRINT
# Release 1.4 is a new layout of the same function for the faster speed grade,
# in release 1.3's footprint: the chip takes it without a floorplan change.
# make release-1.3 rebuilds release 1.3's final layout from its commit.
[frozen]
start = "build/release-1.3/build/flow/results/asap7/pta/base/6_final.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "release 1.4 is a new layout for the faster speed grade that the chip takes in release 1.3's footprint, so outline, pin places, pin order and ports stay as they are"

# POWER AND HOLD TARGETS
# The speed grade's power goal is 77.8 mW at 1.1 GHz, release 1.2's 70.7 mW
# goal scaled with the clock. Power is measured in the 1.0 GHz mode, where it
# is held to 70.7 mW, and make speed-grade-power scales it to 1.1 GHz. Hold is
# signed off at +10 ps or better in every mode and corner, the margin for flat
# timing of the router's two copies.
[[goal]]
figure = "power_mw"
max = 70.7

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# MODES
# The speed grade runs clk_g4 and clk_pcie at 1.1 GHz. The same layout is
# signed off again with both at 1.0 GHz, in modes of their own.
[[mode]]
name = "func_g4"
sdc = ["constraints/func_g4.sdc"]
vars = { PTA_PERIOD_PS = "909.1" }

[[mode]]
name = "func_g3"
sdc = ["constraints/func_g3.sdc"]
vars = { PTA_PERIOD_PS = "909.1" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "func_g4_1g0"
sdc = ["constraints/func_g4.sdc"]
vars = { PTA_PERIOD_PS = "1000" }

[[mode]]
name = "func_g3_1g0"
sdc = ["constraints/func_g3.sdc"]
vars = { PTA_PERIOD_PS = "1000" }

# POWER
# The testbench clocks clk_pcie at 1.0 GHz only, so its workload holds the
# core to a flit every 8.8 cycles at 1.1 GHz and fails its own throughput
# check there. Power and IR drop are therefore measured in the 1.0 GHz mode.
[power]
mode = "func_g4_1g0"

# CLOCKS OF THE 1.0 GHZ MODES
# The specification's clock limits, as in the speed grade's modes.
[[timing.clock]]
name = "clk_g4"
modes = ["func_g4_1g0", "func_g3_1g0"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_g3"
modes = ["func_g4_1g0", "func_g3_1g0"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_pcie"
modes = ["func_g4_1g0", "func_g3_1g0"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_apb"
modes = ["func_g4_1g0", "func_g3_1g0"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS OF THE 1.0 GHZ MODES
# The specification's budgets, as in the speed grade's modes.
[[timing.port]]
name = "pcie_*"
modes = ["func_g4_1g0", "func_g3_1g0"]
input_ns = [0.030, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tp_*"
modes = ["func_g4_1g0"]
input_ns = [0.030, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tp_*"
modes = ["func_g3_1g0"]
input_ns = [0.030, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func_g4_1g0", "func_g3_1g0"]
input_ns = [0.030, 4.500]
output_ns = [0.0, 4.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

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

# Nobody samples scan_out in functional operation. Each port is timed against
# the clock of the chain that ends on it, with 40% of its period outside, the
# share that the PCIe ports have.
[[timing.port]]
name = "scan_out*"
modes = ["func_g4", "func_g3", "func_g4_1g0", "func_g3_1g0"]
output_pct = [0, 40]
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_paddr[0]", "apb_paddr[1]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the interface ignores apb_pprot and address bits 1:0, and every writable register is 16 bits wide, so write data bits 31:16 are never stored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "rate select from the router, asynchronous to every clock, taken by the rate controller's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_rate_mux.*"]
modes = ["func_g4", "func_g3", "func_g4_1g0", "func_g3_1g0"]
reason = "the rate mux takes the raw core reset, since no core clock runs until it has selected clk_g4; at release every flop that the reset holds already has its reset value at its input (sel_gen4 also resets to Gen4), so the release cannot upset it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pcie_n", "rst_apb_n"]
modes = ["func_g4", "func_g3", "func_g4_1g0", "func_g3_1g0"]
reason = "domain resets from outside, asserted asynchronously and released through the reset synchronizers; the crossing FIFOs' synchronizers take both rst_core_n and rst_pcie_n"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_out"]
to = ["u_apb.u_core_active_sync.*"]
reason = "the synchronized core reset clears the APB side's reset synchronizer at once, and its output reaches the APB side's answer logic only through a two-flop synchronizer, so an access during a core reset ends with an error"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.wr_pointer", "u_ingress_fifo.rd_pointer", "u_egress_fifo.wr_pointer", "u_egress_fifo.rd_pointer"]
reason = "crossing FIFO pointers in a Johnson code, which changes one bit a step, each through a two-flop synchronizer of the other side's clock"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_slice[*].g_slot[*].entry", "u_egress_fifo.g_slice[*].g_slot[*].entry"]
reason = "FIFO entries, read through the head slot select only after the synchronized write pointer shows them written, and never loaded while unread"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase request and acknowledge between the APB side and the core, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_core_active_resync.sync_out"]
reason = "the APB side's view of the core reset, a level, returns to the core through a two-flop synchronizer, so that the core serves no request raised before that view fell"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata", "u_apb.held_strb"]
reason = "the access held in clk_apb flops, loaded only as the request rises and kept until the acknowledge has dropped, and copied into the core only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.answer_data", "u_apb.answer_error"]
reason = "the core's answer, held from the acknowledge until the next request and taken by the APB side when the synchronized acknowledge rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_ctrl.sel_gen4", "u_rate_mux.g4_enable", "u_rate_mux.g3_enable"]
reason = "the rate mux synchronizes the core's select into each side and each side's enable into the other, so a side opens only after the other has closed"

# HAND-OFF VIEWS
# make views-release copies the checked views of the released layout into
# views/, where they must equal those that make views builds.
[[rebuilt]]
committed = "views/pta.lef"
built = "build/views/pta.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

# PLANTED FAULTS
# Each patch plants its bug in the source. Where that bug would only reach
# the check through a new layout, the build puts the same bug into the copy's
# routed database or placed DEF instead.
[[fault]]
name = "rate_mux_open"
patch = "tests/faults/rate_mux_open.patch"
build = "make -f tests/faults/faults.mk rate-mux-open"
command = "make netsim-rate NETSIM_STAGE=route"
says = "NETSIM PULSE FAIL"
needs = ["build/flow/results/asap7/pta/base/6_final.odb"]

[[fault]]
name = "scan_chain_cut"
patch = "tests/faults/scan_chain_cut.patch"
build = "make -f tests/faults/faults.mk scan-chain-cut"
command = "make netsim-scan NETSIM_STAGE=route"
says = "scan_out[3] unknown before edge"
needs = ["build/flow/results/asap7/pta/base/6_final.odb", "build/flow/scan_chains.txt"]

[[fault]]
name = "slow_clock_buffer"
patch = "tests/faults/slow_clock_buffer.patch"
build = "make -f tests/faults/faults.mk slow-clock-buffer"
command = "make physical-targets FLOW_THREADS=4 TARGETS_DB=build/flow/results/asap7/pta/base/6_final.odb TARGETS_SPEF=build/flow/results/asap7/pta/base/6_final.spef"
says = "FAIL core skew"
needs = ["build/flow/results/asap7/pta/base/6_final.odb", "build/flow/results/asap7/pta/base/6_final.spef"]

# The check skips the flow stamps, whose keys hold the project's absolute
# paths and would start the whole layout again in a copy.
[[fault]]
name = "pin_off_edge"
patch = "tests/faults/pin_off_edge.patch"
build = "make -f tests/faults/faults.mk pin-off-edge"
command = "make check-floorplan CHECK_STAGE=final FLOW_BUILD=build/flow FLOW_THREADS=4 -o build/flow/stamps/gds.done"
says = "FAIL: port rate_sel is on the east edge"
needs = ["build/flow/results/asap7/pta/base/6_final.def", "build/flow/scan_chains.txt"]

# The views are written again by the patched writer (about two minutes).
[[fault]]
name = "truncated_liberty"
patch = "tests/faults/truncated_liberty.patch"
command = "make views"
says = "read_liberty stopped"
needs = ["build/flow/results/asap7/pta/base/6_final.odb", "build/flow/results/asap7/pta/base/6_final.spef", "build/flow/results/asap7/pta/base/6_final.def", "build/flow/results/asap7/pta/base/6_final.gds", "build/flow/results/asap7/pta/base/6_final.v"]

# The rate mux fault again, through a whole fresh layout of the patched RTL
# (about eight minutes on four threads). Its layout is only simulated, so a
# global-route overflow is reported and not stopped on: in release 1.4's
# first release run it kept 1 track, and the route stage stopped before the
# simulation.
[[fault]]
name = "rate_mux_open_layout"
patch = "tests/faults/rate_mux_open.patch"
command = "make gds FLOW_THREADS=4 GRT_OVERFLOW_STOP=0 && make netsim-rate NETSIM_STAGE=route"
says = "NETSIM PULSE FAIL"
release = true

