# SYNTHESIS AND LAYOUT TOOLS
# Included by the top Makefile. Everything that names the two tools, their
# commands or options stays in this folder.

SYNTH_EXE  ?= $(shell command -v gatesyn)
LAYOUT_EXE ?= $(shell command -v laypnr)
FLOW_THREADS = 8

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF = $(ASAP7_DIR)/lef

# Slow-corner views of the three thresholds, RVT first, then the macros.
SYNTH_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# The part's replay SRAM (REPLAY_RAM, set by PART in the Makefile) and the
# egress register file.
SYNTH_MACRO_LIBS = $(ASAP7_LIB)/$(REPLAY_RAM).lib $(ASAP7_LIB)/fakeregfile_128x64.lib
SYNTH_CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/$(REPLAY_RAM).lef $(ASAP7_LEF)/fakeregfile_128x64.lef
SYNTH_TECH_LEF = $(ASAP7_LEF)/asap7_tech_1x_201209.lef

# The platform's list, less ICG*, so that one gate stays free for inferred
# clock gating; synth.tcl adds DFFHQx4.
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R

SYNTH_SCRIPT = tools/synth.tcl
SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/flow.mk

# $(1) netlist, $(2) report folder, $(3) log
define run_synthesis
	@mkdir -p $(2)
	@echo "synthesis of $(words $(RTL_SOURCES)) files, log in $(3)"
	@SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" \
	SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_CELL_LEFS="$(strip $(SYNTH_CELL_LEFS))" \
	SYNTH_TECH_LEF="$(SYNTH_TECH_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	SYNTH_TOP=pta \
	SYNTH_SOURCES="$(RTL_SOURCES)" \
	SYNTH_DEFINES="$(PART_DEFINES)" \
	SYNTH_SDC="$(FLOW_SDC)" \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_REPORTS="$(2)" \
	SYNTH_NETLIST="$(1)" \
	$(SYNTH_EXE) $(SYNTH_SCRIPT) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Every OpenROAD step of the flow and of the project's scripts runs on the
# layout tool, which takes OpenROAD's command line.
LAYOUT_TOOL = OPENROAD_EXE=$(LAYOUT_EXE)
LAYOUT_RUN  = $(LAYOUT_EXE) -exit -no_init -threads $(FLOW_THREADS)

# Global-route overflow of the stored routes that detailed routing starts
# from. $(1) database, $(2) log
GRT_OVERFLOW = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  PATH=$(dir $(LAYOUT_EXE)):$$PATH sh tools/grt_overflow.sh

# The picture needs OpenROAD's own GUI, as the layout tool draws none.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(shell command -v openroad) -exit -no_init -threads $(FLOW_THREADS)

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(LAYOUT_EXE) -version
