export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR      = $(PROJECT_ROOT)/flow
export FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME     = pta
export DESIGN_NICKNAME = pta
export PLATFORM        = asap7

# LIBRARIES
# RVT comes first, so flops, ties and clock buffers default to it.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# PART
# PTA_PART (set by the project's Makefile) picks the replay SRAM: four
# fakeram_256x64 in the default part, two fakeram_256x128 in the derivative,
# which also has a floorplan of its own. Both have four fakeregfile_128x64.
export PTA_PART ?= default
ifeq ($(PTA_PART),derivative)
REPLAY_RAM = fakeram_256x128
PART_MACRO_PLACEMENT = $(FLOW_DIR)/floorplan_derivative.tcl
else
REPLAY_RAM = fakeram_256x64
PART_MACRO_PLACEMENT = $(FLOW_DIR)/floorplan.tcl
endif
export PTA_MACRO_CELLS = $(REPLAY_RAM) fakeregfile_128x64

MACRO_LEFS = $(PLATFORM_DIR)/lef/$(REPLAY_RAM).lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(REPLAY_RAM).lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fakeregfile.*|fakeram.*

# The platform list is set again here because the platform file overwrites
# it. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# SYNTHESIS
export VERILOG_FILES       = $(RTL_SOURCES)
export SDC_FILE            = $(FLOW_SDC)
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pta.v

# FLOORPLAN
# 2:1 die with the south edge long, core 1.08 um inside it on 357 rows and
# 3,610 sites, for 52% starting utilization of the gated netlist (derived in
# the plan)
export DIE_AREA  = 0 0 197.100 98.550
export CORE_AREA = 1.080 1.080 196.020 97.470
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dont_use.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_MACRO_PLACEMENT)
export POST_TAPCELL_TCL    = $(FLOW_DIR)/short_rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/supply_check.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Signals start on M2. Router wires on M1 over the cells' V0 landing pads
# broke V0.M1.AUX.3 at two places of the routed die, a rule that stock blocks,
# routed from M2, never break.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H           = M6
export IO_PLACER_V           = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/crc_padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/crc_padding.tcl
# The default part's CRC clouds take two sites a side: with one, its ingress
# cloud left one track of global-route overflow at 909.1 ps once the credit
# counter stood at the south-east corner. The derivative routes with one.
ifeq ($(PTA_PART),derivative)
export CRC_PADDING_SITES            ?= 1
else
export CRC_PADDING_SITES            ?= 2
endif
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl
# The CRC clouds sit across M5 strap columns, whose M2 to M5 via stacks at
# every rail take horizontal tracks. At 0.62 the global routes kept 2 tracks
# of overflow there after the last repair (run record Release 1.4, G2).
export PLACE_DENSITY   ?= 0.58
export SCAN_CHAIN_COUNT = 10
export SCAN_CHAIN_FILE  = $(FLOW_BUILD)/scan_chains.txt

# CLOCK TREE
# Repair waits for POST_CTS_TCL, which joins the macros to the tree and reads
# the constraints again with the tree built.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PTA_SDC                = $(FLOW_SDC)
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12f_ASAP7_75t_SL -max_skew 60

# TIMING REPAIR
# Hold is signed off at +10 ps or better in every mode and corner, the margin
# for flat timing of the router's two copies. After the last repair the flow
# read hold on the sign-off's worst flop endpoints up to 3.7 ps better than
# the sign-off, and setup 8 to 36 ps worse (run record Release 1.4), so hold
# is repaired to 14 ps and setup to zero.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 14

# The default part's macro inputs are repaired to 5 ps more hold than the
# rest (flow/cts_repair.tcl), since sign-off left one at +9.8 ps. The
# derivative's met +10 ps without it.
ifeq ($(PTA_PART),derivative)
export MACRO_HOLD_MARGIN  ?= 0
else
export MACRO_HOLD_MARGIN  ?= 5
endif
export TNS_END_PERCENT    = 100

# Repair may otherwise remove the buffer that placement put on a port, and
# sign-off wants a buffer between every switching port and the logic.
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# RUN
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
