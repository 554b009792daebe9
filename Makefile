.PHONY: all
all: place

# ============================================================================
# PHYSICAL FLOW
# OpenROAD-flow-scripts runs the layout with the project's hooks in flow/.
# The tools behind each step are set in tools/flow.mk. A stage is redone when
# the content of its inputs changes, because its key file holds a hash of
# them and is rewritten only when that hash differs.
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow

# PARTS
# One RTL and one flow build two parts. PART=default (the default) is the
# released eight-SRAM part, laid out in build/flow. PART=derivative holds the
# replay buffer in two 256x128 SRAMs instead of four 256x64 (PTA_REPLAY_2X128
# defined, which sets the replay unit's SRAMS parameter to 2) and is laid out
# in build/derivative/flow with its own floorplan, sign-off configuration,
# views and run records.
PART ?= default
ifeq ($(PART),default)
PART_BUILD   = $(CURDIR)/build
PART_FILES   = rtl/files.f
PART_DEFINES =
REPLAY_RAM   = fakeram_256x64
else ifeq ($(PART),derivative)
PART_BUILD   = $(CURDIR)/build/derivative
PART_FILES   = rtl/files_derivative.f
PART_DEFINES = PTA_REPLAY_2X128
REPLAY_RAM   = fakeram_256x128
else
$(error PART is default or derivative, not '$(PART)')
endif
export PTA_PART = $(PART)

FLOW_BUILD  := $(PART_BUILD)/flow
RTL_SOURCES ?= $(addprefix $(CURDIR)/,$(shell cat $(PART_FILES)))
FLOW_SDC    ?= $(CURDIR)/constraints/flow.sdc

# SPEED GRADE
# Period of clk_g4 and clk_pcie in ps, read by every SDC. The layout is closed
# at 909.1 (1.1 GHz) and signed off again at 1000.
export PTA_PERIOD_PS ?= 909.1

include tools/flow.mk

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/pta/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/asap7/pta/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/pta/base
STAMPS       = $(FLOW_BUILD)/stamps

# The layout that is signed off and handed over is release 1.4, a fresh
# layout of the current RTL (variant base) for the faster speed grade in
# release 1.3's outline. FINAL_VARIANT=eco takes the release 1.1 patch on
# release 1.0's database instead.
FINAL_VARIANT ?= base
FINAL_RESULTS  = $(FLOW_BUILD)/results/asap7/pta/$(FINAL_VARIANT)
FINAL_DONE     = $(STAMPS)/$(if $(filter eco,$(FINAL_VARIANT)),eco_gds,gds).done
FINAL_CHAINS   = $(if $(filter eco,$(FINAL_VARIANT)),$(BASE_TREE)/build/flow/scan_chains.txt,$(FLOW_BUILD)/scan_chains.txt)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
  RTL_SOURCES="$(RTL_SOURCES)" FLOW_SDC=$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) $(LAYOUT_TOOL) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Project scripts run in the flow's environment, with its results folders.
FLOW_ENV = RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) FLOW_BUILD=$(FLOW_BUILD) \
  FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# $(1) stage, $(2) files whose content the stage reads
define content_key
$(STAMPS)/$(1).key: FORCE
	@mkdir -p $(STAMPS)
	@{ echo '$(RTL_SOURCES) $(FLOW_SDC) $(PTA_PERIOD_PS)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(eval $(call content_key,synth,$(RTL_SOURCES) $(FLOW_SDC) $(SYNTH_INPUTS)))

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(call run_synthesis,$(FLOW_BUILD)/synth/pta.v,$(FLOW_BUILD)/synth,$(FLOW_BUILD)/synth/synth.log)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_BUILD)/synth/pta.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

.PHONY: synth
synth: $(STAMPS)/synth.done
	@cat $(FLOW_BUILD)/synth/results.txt

# FLOORPLAN
FROZEN_CORE := $(shell sed -n 's/^export CORE_AREA *= *//p' flow/config.mk)
FLOORPLAN_INPUTS = flow/config.mk flow/core_size.tcl flow/dont_use.tcl flow/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl \
  flow/short_rows.tcl flow/pdn.tcl flow/supply_check.tcl flow/scan_domains.tcl \
  $(if $(filter derivative,$(PART)),flow/floorplan_derivative.tcl)
$(STAMPS)/floorplan.key: $(STAMPS)/synth.done
$(eval $(call content_key,floorplan,$(FLOW_BUILD)/synth/pta.v $(FLOW_SDC) $(FLOORPLAN_INPUTS)))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key
	$(FLOW_ENV) CORE_AREA="$(FROZEN_CORE)" $(LAYOUT_RUN) flow/core_size.tcl > $(FLOW_BUILD)/synth/core_size.log 2>&1
	@cat $(FLOW_BUILD)/synth/utilization.txt
	$(ORFS) do-floorplan
	touch $@

.PHONY: floorplan
floorplan: $(STAMPS)/floorplan.done

# GLOBAL PLACEMENT (with scan stitching)
$(STAMPS)/global_place.key: $(STAMPS)/floorplan.done
$(eval $(call content_key,global_place,$(STAMPS)/floorplan.key flow/scan_stitch.tcl flow/spares.tcl flow/crc_padding.tcl))

$(STAMPS)/global_place.done: $(STAMPS)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# RESIZING, DETAILED PLACEMENT AND REPAIR
$(STAMPS)/place.key: $(STAMPS)/global_place.done
$(eval $(call content_key,place,$(STAMPS)/global_place.key flow/place_repair.tcl flow/crc_padding.tcl))

$(STAMPS)/place.done: $(STAMPS)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place > /dev/null
	touch $@

.PHONY: place
place: $(STAMPS)/place.done
	@cat $(FLOW_REPORTS)/place_summary.txt

# Placed timing under each functional mode's own constraints
MODE_SDCS = $(wildcard $(CURDIR)/constraints/func_g4.sdc $(CURDIR)/constraints/func_g3.sdc)

.PHONY: place-modes
place-modes: $(STAMPS)/place.done
	@for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_mode.tcl RUN_LOG_NAME_STEM=report_$$mode \
	    MODE_SDC=$$sdc MODE_NAME=$$mode > /dev/null || exit 1; \
	  head -2 $(FLOW_REPORTS)/place_$$mode.txt; \
	done

# Setup endpoints within CLASS_SLACK_PS of failing at SS, sorted by path class
# (flow/path_classes.tcl), on the global placement before its repair and on
# the repaired placement, under each functional mode's own constraints.
# Starts no flow step.
CLASS_SLACK_PS ?= 50

.PHONY: path-classes
path-classes: $(STAMPS)/place.done
	@for db in 3_3_place_gp 3_place; do for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); report=$(FLOW_REPORTS)/classes_$${db}_$$mode.txt; rm -f $$report; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/path_classes.tcl RUN_LOG_NAME_STEM=classes_$${db}_$$mode \
	    MODE_SDC=$$sdc CLASS_DB=$$db.odb CLASS_SLACK_PS=$(CLASS_SLACK_PS) CLASS_REPORT=$$report > /dev/null \
	    && [ -s $$report ] || { echo "FAIL no path class report for $$db in $$mode"; exit 1; }; \
	  echo "$$db, $$mode, $(PTA_PERIOD_PS) ps:"; cat $$report; done; done

# CLOCK TREE
$(STAMPS)/cts.key: $(STAMPS)/place.done
$(eval $(call content_key,cts,$(STAMPS)/place.key flow/config.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/scan_reorder.tcl))

$(STAMPS)/cts.done: $(STAMPS)/cts.key
	$(ORFS) do-cts
	touch $@

.PHONY: cts
cts: $(STAMPS)/cts.done

# ROUTING
$(STAMPS)/route.key: $(STAMPS)/cts.done
$(eval $(call content_key,route,$(STAMPS)/cts.key flow/config.mk flow/grt_report.tcl tools/grt_overflow.sh))

# Detailed routing starts only when the global routes that it follows have
# no overflow. GRT_OVERFLOW_STOP=0 reports the overflow and routes on; only
# the planted fault that lays out a broken rate mux afresh sets it
# (signoff/pta.toml), since that layout exists to be simulated, and at four
# threads its patched netlist kept 1 track of overflow.
GRT_OVERFLOW_STOP ?= 1

$(STAMPS)/route.done: $(STAMPS)/route.key
	$(ORFS) do-5_1_grt
	$(GRT_OVERFLOW) $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_LOGS)/5_1_grt_overflow.log $(FLOW_THREADS) \
	  || { [ "$(GRT_OVERFLOW_STOP)" = 0 ] && echo "routing on with the overflow above (GRT_OVERFLOW_STOP=0)"; }
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

.PHONY: route
route: $(STAMPS)/route.done

# The overflow check must fail on release 1.3's global routes, which kept
# 4 tracks of overflow.
.PHONY: grt-overflow-bad
grt-overflow-bad: release-1.3
	@mkdir -p $(CURDIR)/build/ci
	@if $(GRT_OVERFLOW) $(REL13_RESULTS)/5_1_grt.odb $(CURDIR)/build/ci/grt_overflow_bad.log $(FLOW_THREADS) \
	    > $(CURDIR)/build/ci/grt_overflow_bad.out; then \
	  cat $(CURDIR)/build/ci/grt_overflow_bad.out; echo "overflow check passed release 1.3's global routes"; exit 1; \
	else grep '^FAIL global-route overflow: [1-9]' $(CURDIR)/build/ci/grt_overflow_bad.out \
	  && echo "overflow check failed on release 1.3's global routes, as it must"; fi

# FINAL REPORT AND GDS
$(STAMPS)/gds.key: $(STAMPS)/route.done
$(eval $(call content_key,gds,$(STAMPS)/route.key flow/config.mk))

$(STAMPS)/gds.done: $(STAMPS)/gds.key
	$(ORFS) do-finish do-gds
	touch $@

.PHONY: gds
gds: $(STAMPS)/gds.done

# RELEASE 1.0 BASE
# The routed database of release 1.0, whose base layers went to masks, is
# rebuilt by make from its own commit in a folder of its own, never committed.
BASE_COMMIT  = 94c3a59
BASE_TREE    = $(CURDIR)/build/release-1.0
BASE_RESULTS = $(BASE_TREE)/build/flow/results/asap7/pta/base
BASE_ENV     = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

$(BASE_TREE)/commit.txt:
	rm -rf $(BASE_TREE)
	mkdir -p $(BASE_TREE)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)
	git rev-parse $(BASE_COMMIT) > $@

.PHONY: base release-1.0
base release-1.0: $(BASE_TREE)/commit.txt
	$(BASE_ENV) $(MAKE) --no-print-directory -C $(BASE_TREE) gds FLOW_THREADS=$(FLOW_THREADS)

# RELEASE 1.1
# Release 1.1, release 1.0's database with the metal-only patch, is rebuilt
# by make from its own commit in a folder of its own, never committed. That
# commit's own make rebuilds release 1.0 inside it first. Its final layout is
# the start that the sign-off's frozen check held release 1.2's outline and
# pins to. The folder is no repository, so its make reaches this one's
# history, for release 1.0's commit, through GIT_DIR.
REL11_COMMIT  = 69e84d2
REL11_TREE    = $(CURDIR)/build/release-1.1
REL11_RESULTS = $(REL11_TREE)/build/flow/results/asap7/pta/eco

$(REL11_TREE)/commit.txt:
	rm -rf $(REL11_TREE)
	mkdir -p $(REL11_TREE)/build
	git archive $(REL11_COMMIT) | tar -x -C $(REL11_TREE)
	git rev-parse $(REL11_COMMIT) > $@

.PHONY: release-1.1
release-1.1: $(REL11_TREE)/commit.txt
	$(BASE_ENV) GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL11_TREE) eco FLOW_THREADS=$(FLOW_THREADS)
	@sha256sum $(REL11_RESULTS)/6_final.def

# RELEASE 1.2
# Release 1.2, the fresh clock-gated layout in release 1.0's footprint, is
# rebuilt by make from its own commit in a folder of its own, never committed.
# Its final layout was the start that the sign-off's frozen check held release
# 1.3's ports and pin order to, and its DEF must have the SHA-256 of the DEF
# that release 1.2's record and release runs signed off.
REL12_COMMIT     = a155b36
REL12_TREE       = $(CURDIR)/build/release-1.2
REL12_RESULTS    = $(REL12_TREE)/build/flow/results/asap7/pta/base
REL12_DEF_SHA256 ?= 881f225db13b9b2cc3bb1f777fb6b86f8cd346104a7131e2f8e80b627eb79b47

$(REL12_TREE)/commit.txt:
	rm -rf $(REL12_TREE)
	mkdir -p $(REL12_TREE)/build
	git archive $(REL12_COMMIT) | tar -x -C $(REL12_TREE)
	git rev-parse $(REL12_COMMIT) > $@

.PHONY: release-1.2
release-1.2: $(REL12_TREE)/commit.txt
	$(BASE_ENV) GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL12_TREE) gds FLOW_THREADS=$(FLOW_THREADS)
	@echo "$(REL12_DEF_SHA256)  $(REL12_RESULTS)/6_final.def" | sha256sum -c - \
	  || { echo "release 1.2's rebuilt DEF differs from the one signed off"; exit 1; }

# RELEASE 1.3
# Release 1.3, the area-recovery layout of release 1.2's RTL in the 52%
# outline, is rebuilt from its own commit in a folder of its own. Its final
# layout is the start that the sign-off's frozen check holds release 1.4's
# outline, pins, pin order and ports to, and its DEF must have the SHA-256 of
# the DEF that release 1.3's release run signed off.
REL13_COMMIT     = cef00bb
REL13_TREE       = $(CURDIR)/build/release-1.3
REL13_RESULTS    = $(REL13_TREE)/build/flow/results/asap7/pta/base
REL13_DEF_SHA256 ?= d290ffed4f9999d8c25144db77216e986652e52606c0ffcd2e1e8c35c6e33eee

$(REL13_TREE)/commit.txt:
	rm -rf $(REL13_TREE)
	mkdir -p $(REL13_TREE)/build
	git archive $(REL13_COMMIT) | tar -x -C $(REL13_TREE)
	git rev-parse $(REL13_COMMIT) > $@

.PHONY: release-1.3
release-1.3: $(REL13_TREE)/commit.txt
	$(BASE_ENV) -u PTA_PERIOD_PS GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL13_TREE) gds FLOW_THREADS=$(FLOW_THREADS)
	@echo "$(REL13_DEF_SHA256)  $(REL13_RESULTS)/6_final.def" | sha256sum -c - \
	  || { echo "release 1.3's rebuilt DEF differs from the one signed off"; exit 1; }

# RELEASE 1.4
# Release 1.4, the layout for the 1.1 GHz speed grade in release 1.3's
# outline, is rebuilt from its own commit in a folder of its own. Its final
# layout is the start that the derivative's frozen check holds outline, pins,
# pin order and ports to, and its DEF must have the SHA-256 of the DEF that
# release 1.4's release run signed off.
REL14_COMMIT     = c320092
REL14_TREE       = $(CURDIR)/build/release-1.4
REL14_RESULTS    = $(REL14_TREE)/build/flow/results/asap7/pta/base
REL14_DEF_SHA256 ?= b7a0210be4330c90c5b0fdbcd63cb49743c908423046952b92325d688774e95c

$(REL14_TREE)/commit.txt:
	rm -rf $(REL14_TREE)
	mkdir -p $(REL14_TREE)/build
	git archive $(REL14_COMMIT) | tar -x -C $(REL14_TREE)
	git rev-parse $(REL14_COMMIT) > $@

.PHONY: release-1.4 default-def-check
release-1.4: $(REL14_TREE)/commit.txt
	$(BASE_ENV) -u PTA_PERIOD_PS -u PTA_PART -u PART GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL14_TREE) gds FLOW_THREADS=$(FLOW_THREADS)
	@echo "$(REL14_DEF_SHA256)  $(REL14_RESULTS)/6_final.def" | sha256sum -c - \
	  || { echo "release 1.4's rebuilt DEF differs from the one signed off"; exit 1; }

# The default part's routed DEF must equal the one that release 1.6's
# sign-off judged, so that its figures stand for the rebuilt layout.
DEFAULT_DEF_SHA256 ?= 0b435d6283f9636a9c4acbe390bbf1788f88959c2749997f5cbd36e65917b48a

default-def-check:
	@$(MAKE) --no-print-directory gds PART=default
	@echo "$(DEFAULT_DEF_SHA256)  $(CURDIR)/build/flow/results/asap7/pta/base/6_final.def" | sha256sum -c - \
	  || { echo "the default part's routed DEF differs from release 1.6's"; exit 1; }

# RELEASE 1.1 PATCH
# flow/eco.tcl connects spare cells of the base database and routes the
# touched nets globally, flow/eco_route.tcl routes them in detail, and the
# flow's final report and GDS merge run on the result as its variant eco.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/pta/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/pta/eco
ECO_ENV     = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 ECO_REPORTS=$(ECO_REPORTS)

# The nets of release 1.0's routed netlist that carry the signals which the
# patch joins, found by simulating it against release 1.0's RTL. They are the
# names that flow/eco.tcl uses, listed for its reader.
ECO_POINTS = u_tx.want_replay u_tx.flit_valid u_tx.want_new u_tx.want_resync \
  u_apb.reg_valid u_apb.reg_write u_apb.reg_strb[0] u_apb.reg_wdata[0] u_counters.word \
  u_counters.write_access u_tx.credit_flit \
  '=R("u_tx/access[32]")' '=R("u_tx/access[30]")' '=R("u_tx/sram_beat[32]")' '=R("u_tx/sram_beat[28]")' \
  '=R("u_apb/reg_addr[2]") & ~R("u_apb/reg_addr[3]")' \
  '=R("u_apb/reg_addr[6]") & ~R("u_apb/reg_addr[7]") & ~R("u_apb/reg_addr[8]") & ~R("u_apb/reg_addr[9]")' \
  '=~R("u_apb/reg_addr[4]") & ~R("u_apb/reg_addr[5]") & ~R("u_apb/reg_addr[10]") & ~R("u_apb/reg_addr[11]")' \
  '=~R("u_apb/reg_addr[3]") & ~R("u_apb/reg_addr[2]") & ~(R("u_apb/reg_addr[4]") | R("u_apb/reg_addr[5]") \
    | R("u_apb/reg_addr[6]") | R("u_apb/reg_addr[7]") | R("u_apb/reg_addr[8]") | R("u_apb/reg_addr[9]") \
    | R("u_apb/reg_addr[10]") | R("u_apb/reg_addr[11]")) & R("u_apb/reg_valid")' \
  '=R("u_apb/reg_addr[3]") & ~R("u_apb/reg_addr[2]") & ~(R("u_apb/reg_addr[4]") | R("u_apb/reg_addr[5]") \
    | R("u_apb/reg_addr[6]") | R("u_apb/reg_addr[7]") | R("u_apb/reg_addr[8]") | R("u_apb/reg_addr[9]") \
    | R("u_apb/reg_addr[10]") | R("u_apb/reg_addr[11]"))'

.PHONY: eco-points
eco-points: base
	mkdir -p $(ECO_REPORTS)/points
	python3 scripts/eco_rtl_json.py $(BASE_TREE) $(ECO_REPORTS)/points/rtl
	{ for lib in $(SYNTH_CELL_LIBS); do echo "read_liberty -lib $$lib"; done; \
	  echo "read_slang -D SYNTHESIS --top pta $(addprefix $(ECO_REPORTS)/points/rtl/,fakeram_256x64.v fakeregfile_128x64.v $(notdir $(RTL_SOURCES)))"; \
	  echo "hierarchy -top pta"; echo "proc"; echo "flatten"; echo "opt_clean"; echo "techmap"; echo "opt_clean"; \
	  echo "write_json $(ECO_REPORTS)/points/rtl.json"; } > $(ECO_REPORTS)/points/rtl.ys
	yosys -q -s $(ECO_REPORTS)/points/rtl.ys
	python3 scripts/eco_points.py $(BASE_RESULTS)/6_final.v $(ECO_REPORTS)/points/rtl.json \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM $(ECO_POINTS) | tee $(ECO_REPORTS)/eco_points.txt

$(STAMPS)/eco_patch.key: base
$(eval $(call content_key,eco_patch,flow/eco.tcl $(BASE_RESULTS)/6_final.odb))

$(STAMPS)/eco_patch.done: $(STAMPS)/eco_patch.key
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_LOGS)
	$(ECO_ENV) ECO_BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(ECO_RESULTS)/5_1_grt.odb \
	  ECO_OUTPUT_NETLIST=$(ECO_RESULTS)/5_1_grt.v $(LAYOUT_RUN) flow/eco.tcl > $(FLOW_LOGS)/eco_patch.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/eco_patch.log; exit 1; }
	grep '^ECO:' $(FLOW_LOGS)/eco_patch.log > $(ECO_REPORTS)/eco_patch.txt
	touch $@

$(STAMPS)/eco_route.key: $(STAMPS)/eco_patch.done
$(eval $(call content_key,eco_route,$(STAMPS)/eco_patch.key flow/eco_route.tcl))

$(STAMPS)/eco_route.done: $(STAMPS)/eco_route.key
	$(ECO_ENV) ECO_INPUT_DB=$(ECO_RESULTS)/5_1_grt.odb ECO_OUTPUT_DB=$(ECO_RESULTS)/5_route.odb \
	  $(LAYOUT_RUN) flow/eco_route.tcl > $(FLOW_LOGS)/eco_route.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/eco_route.log; exit 1; }
	touch $@

$(STAMPS)/eco_gds.key: $(STAMPS)/eco_route.done
$(eval $(call content_key,eco_gds,$(STAMPS)/eco_route.key flow/config.mk))

$(STAMPS)/eco_gds.done: $(STAMPS)/eco_gds.key
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_1_fill.odb
	for sdc in 5_route 6_1_fill; do cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$sdc.sdc; done
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	touch $@

.PHONY: eco
eco: $(STAMPS)/eco_gds.done

# The patch stage must stop on a net that the base database lacks and on a
# spare that is already used (tests/cases/eco)
.PHONY: eco-bad
eco-bad: base
	@mkdir -p $(ECO_REPORTS)/bad
	@status=0; for case in missing_net:'ECO: no net _13597x_' used_spare:'ECO: spare spare_56_8 is taken twice'; do \
	  name=$${case%%:*}; says=$${case#*:}; \
	  sh tests/cases/eco/$$name.sh flow/eco.tcl $(ECO_REPORTS)/bad/$$name.tcl || { echo "case $$name did not apply"; status=1; continue; }; \
	  if $(ECO_ENV) ECO_BASE_DB=$(BASE_RESULTS)/6_final.odb ECO_OUTPUT_DB=$(ECO_REPORTS)/bad/$$name.odb \
	      ECO_OUTPUT_NETLIST=$(ECO_REPORTS)/bad/$$name.v $(LAYOUT_RUN) $(ECO_REPORTS)/bad/$$name.tcl \
	      > $(ECO_REPORTS)/bad/$$name.log 2>&1; then \
	    echo "the patch stage ran through case $$name"; status=1; \
	  elif grep -q "$$says" $(ECO_REPORTS)/bad/$$name.log; then \
	    echo "the patch stage stopped on case $$name, as it must: $$says"; \
	  else echo "the patch stage failed on case $$name without saying '$$says'"; status=1; fi; \
	done; exit $$status

# CI: THROUGH GLOBAL PLACEMENT
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply.
.PHONY: ci-flow
ci-flow: $(STAMPS)/global_place.done
	rm -f $(FLOW_LOGS)/ci_checks.log
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_DB=3_3_place_gp.odb > /dev/null
	@sh flow/ci_verdict.sh $(FLOW_LOGS)/ci_checks.log

# The same checks on constraints with one line that names nothing, where
# they must fail
.PHONY: ci-flow-bad
ci-flow-bad: $(STAMPS)/global_place.done
	cat $(FLOW_SDC) tests/cases/ci_flow/unmatched_constraint.sdc > $(FLOW_BUILD)/unmatched.sdc
	rm -f $(FLOW_LOGS)/ci_checks_bad.log
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_bad CHECK_DB=3_3_place_gp.odb \
	  FLOW_SDC=$(FLOW_BUILD)/unmatched.sdc > /dev/null
	@if sh flow/ci_verdict.sh $(FLOW_LOGS)/ci_checks_bad.log; then \
	  echo "ci-flow passed a constraint that names nothing"; exit 1; fi
	@echo "ci-flow failed on the unmatched constraint, as it must"

# FLOORPLAN AND SCAN CHECK
# Holds the placed DEF to the plan. The check is also run on a DEF with one
# macro flipped, on one with a changed outline, on one with its spare cells
# piled in a corner and on one with a register file moved off its supply
# window (tests/cases/check_floorplan), where it must fail.
# CHECK_STAGE=global_place takes the DEF that ci-flow writes instead, and
# CHECK_STAGE=final the routed DEF of the final layout.
CHECK_STAGE    ?= place
CHECK_DEF_FILE  = $(strip $(if $(filter final,$(CHECK_STAGE)),$(FINAL_RESULTS)/6_final.def, \
  $(FLOW_RESULTS)/$(if $(filter place,$(CHECK_STAGE)),3_place.def,3_3_place_gp.def)))
CHECK_TARGET    = $(if $(filter final,$(CHECK_STAGE)),$(FINAL_DONE),$(STAMPS)/$(CHECK_STAGE).done)
CHECK_CHAINS    = $(if $(filter final,$(CHECK_STAGE)),$(FINAL_CHAINS),$(FLOW_BUILD)/scan_chains.txt)
CHECK_FLOORPLAN = CHECK_CONFIG=$(CURDIR)/flow/config.mk CHECK_CHAINS=$(CHECK_CHAINS) \
  FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) scripts/check_floorplan.tcl

.PHONY: check-floorplan
check-floorplan: $(CHECK_TARGET)
	@mkdir -p $(FLOW_REPORTS)
	@CHECK_DEF=$(CHECK_DEF_FILE) $(CHECK_FLOORPLAN) > $(FLOW_REPORTS)/check_floorplan.txt 2>&1; \
	  status=$$?; grep '^ok\|^FAIL\|CHECK' $(FLOW_REPORTS)/check_floorplan.txt; \
	  grep -q '^FLOORPLAN CHECK PASSED' $(FLOW_REPORTS)/check_floorplan.txt && exit $$status; exit 1

# The first case flips a replay SRAM: the default part's first
# fakeram_256x64 unmirrored, the derivative's east fakeram_256x128 mirrored.
ifeq ($(PART),derivative)
FLIPPED_CASE = sram_turned
FLIPPED_SAYS = ^FAIL: macro .*u_sram_1.* (fakeram_256x128) is MY, the plan has R0
else
FLIPPED_CASE = macro_flipped
FLIPPED_SAYS = ^FAIL: macro .*fakeram_256x64.* is R0, the plan has MY
endif

.PHONY: check-floorplan-bad
check-floorplan-bad: $(CHECK_TARGET)
	sh tests/cases/check_floorplan/$(FLIPPED_CASE).sh $(CHECK_DEF_FILE) $(FLOW_BUILD)/$(FLIPPED_CASE).def
	@if CHECK_DEF=$(FLOW_BUILD)/$(FLIPPED_CASE).def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/$(FLIPPED_CASE).log 2>&1; then \
	  echo "check-floorplan passed a DEF with a flipped macro"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/$(FLIPPED_CASE).log
	@grep -q '$(FLIPPED_SAYS)' $(FLOW_BUILD)/$(FLIPPED_CASE).log
	@echo "check-floorplan failed on the flipped macro, as it must"
	sh tests/cases/check_floorplan/outline_changed.sh $(CHECK_DEF_FILE) $(FLOW_BUILD)/outline_changed.def
	@if CHECK_DEF=$(FLOW_BUILD)/outline_changed.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/outline_changed.log 2>&1; then \
	  echo "check-floorplan passed a DEF with a changed outline"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/outline_changed.log
	@grep -q '^FAIL: die is .*, the planned outline has' $(FLOW_BUILD)/outline_changed.log
	@echo "check-floorplan failed on the changed outline, as it must"
	sh tests/cases/check_floorplan/spares_piled.sh $(CHECK_DEF_FILE) $(FLOW_BUILD)/spares_piled.def
	@if CHECK_DEF=$(FLOW_BUILD)/spares_piled.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/spares_piled.log 2>&1; then \
	  echo "check-floorplan passed a DEF with every spare cell in one corner"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/spares_piled.log
	@grep -q '^FAIL: the point .* lies .* from the nearest spare group' $(FLOW_BUILD)/spares_piled.log
	@echo "check-floorplan failed on the piled spare cells, as it must"
	sh tests/cases/check_floorplan/regfile_moved.sh $(CHECK_DEF_FILE) $(FLOW_BUILD)/regfile_moved.def
	@if CHECK_DEF=$(FLOW_BUILD)/regfile_moved.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/regfile_moved.log 2>&1; then \
	  echo "check-floorplan passed a DEF with a register file off its supply window"; exit 1; fi
	@grep '^FAIL' $(FLOW_BUILD)/regfile_moved.log
	@grep -q '^FAIL: register file .* has [01] M5 V[DS][DS] strap' $(FLOW_BUILD)/regfile_moved.log
	@echo "check-floorplan failed on the moved register file, as it must"

# CI: the flow through global placement, its checks, the floorplan check on
# that placement, and both checks seen to fail on their bad inputs
.PHONY: ci-layout
ci-layout: ci-flow
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad ci-flow-bad CHECK_STAGE=global_place

# LAYOUT PICTURE
# doc/figures/placed.png is made by this target from the placed DEF.
.PHONY: picture
picture: $(STAMPS)/place.done
	mkdir -p doc/figures
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_FILE=$(CURDIR)/doc/figures/placed.png \
	  FLOW_HOME=$(FLOW_HOME) $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# doc/figures/routed.png (routed_derivative.png for the derivative) is made
# by this target from the routed DEF. At 500 pixels wide the drawn wires keep
# the file under 300 KB for the README.
ROUTED_PICTURE = doc/figures/routed$(if $(filter derivative,$(PART)),_derivative).png

.PHONY: picture-routed
picture-routed: $(FINAL_DONE)
	mkdir -p doc/figures
	PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_FILE=$(CURDIR)/$(ROUTED_PICTURE) PICTURE_WIDTH=500 \
	  FLOW_HOME=$(FLOW_HOME) $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_routed.log 2>&1

.PHONY: flow-versions
flow-versions:
	@$(TOOL_VERSIONS)

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)

# UNIT TESTBENCHES
# Synchronizers, wrappers, crossing FIFO, rate mux, APB path, switch-port
# stage, CRC engine, transmit path and egress deframer, each in the simulator
# over several seeds and in Verilator, the three added link rules, each of
# which must make its unit bench fail when it is taken out, and the clock
# gates' failing cases (tests/cases/gating), each of which must fail too.
.PHONY: unit
unit:
	@status=0; \
	tools/run_unit.sh || status=1; \
	tools/egress_unit.sh || status=1; \
	tools/rules_negative.sh || status=1; \
	tools/gating_negative.sh || status=1; \
	exit $$status

# NETLIST SIMULATIONS
# Scan shift through every chain, unknown outputs after each reset and the
# rate switch run, on the netlist of NETSIM_STAGE (synth, global_place, place
# or route), each with its broken netlists under make netsim-negative.
include tools/netsim.mk

# EQUIVALENCE
# The netlist of the CI flow's global placement against the RTL, with its
# failing case (make equiv-bad)
include tools/equiv.mk

# FAILING-CASE SCRIPTS ON A BROKEN BUILD
# Each failing-case script on its not_caught_* case, which must be reported
# as not caught because the bench is not built
include tools/negative.mk

# PHYSICAL TARGETS
# Insertion delay, skew, SLVT share, starting utilization and outline of a
# database after the clock tree, with a failing case (make physical-targets-bad)
include tools/targets.mk

# HOLD BUFFERS
# Hold buffers of a database sorted by the endpoint that their chain drives,
# with the timed split of each class, at FF under the flow's constraints.
# Starts no flow step. make hold-buffers-bad shows the count fail on a DEF
# whose hold buffers were renamed and on a database that does not exist.
HOLD_DB    ?= $(FLOW_RESULTS)/4_cts.odb
HOLD_LOG    = $(CURDIR)/build/ci/hold_buffers
HOLD_ENV    = HOLD_LIBS="$(strip $(call view_libs,FF))" HOLD_SDC=$(FLOW_SDC) PLATFORM_DIR=$(ASAP7_DIR) \
  HOLD_LEFS="$(SYNTH_TECH_LEF) $(SYNTH_CELL_LEFS)"

# The count is held to the specification's limit (release 1.1's count).
HOLD_BUFFER_LIMIT ?= 3351

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@mkdir -p $(dir $(HOLD_LOG))
	@HOLD_DB=$(HOLD_DB) $(HOLD_ENV) $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HOLD_LOG).log 2>&1; status=$$?; \
	  sed -n '/^class /,$$p' $(HOLD_LOG).log; \
	  count=$$(sed -n 's/^hold buffers \([0-9][0-9]*\)$$/\1/p' $(HOLD_LOG).log); \
	  if [ -z "$$count" ]; then echo "FAIL hold buffers: no count in $(HOLD_LOG).log"; exit 1; fi; \
	  if [ $$count -gt $(HOLD_BUFFER_LIMIT) ]; then echo "FAIL hold buffers: $$count, over the limit of $(HOLD_BUFFER_LIMIT)"; exit 1; fi; \
	  echo "hold buffers $$count, at most $(HOLD_BUFFER_LIMIT)"; exit $$status

hold-buffers-bad:
	@mkdir -p $(dir $(HOLD_LOG))
	@if $(MAKE) --no-print-directory hold-buffers HOLD_DB=$(FINAL_RESULTS)/6_final.odb HOLD_BUFFER_LIMIT=1000 \
	    HOLD_LOG=$(HOLD_LOG)_limit > $(HOLD_LOG)_limit.out 2>&1; then \
	  echo "hold buffer count passed the final layout against a limit of 1000"; exit 1; \
	else grep '^FAIL hold buffers' $(HOLD_LOG)_limit.out \
	  && echo "hold buffer count failed the final layout against a limit of 1000, as it must"; fi
	@sh tests/cases/hold_buffers/renamed_hold_buffers.sh $(FLOW_RESULTS)/3_place.def $(HOLD_LOG)_renamed.def
	@HOLD_DEF=$(HOLD_LOG)_renamed.def $(HOLD_ENV) $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HOLD_LOG)_bad.log 2>&1; \
	  status=$$?; grep -E '^(hold buffers|FAIL)' $(HOLD_LOG)_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL no hold buffers' $(HOLD_LOG)_bad.log; then \
	    echo "hold buffer count failed on a layout without hold buffers, as it must"; \
	  else echo "hold buffer count passed a layout without hold buffers"; exit 1; fi
	@HOLD_DB=$(HOLD_LOG)_missing.odb $(HOLD_ENV) $(LAYOUT_RUN) scripts/hold_buffers.tcl > $(HOLD_LOG)_missing.log 2>&1; \
	  status=$$?; grep '^FAIL' $(HOLD_LOG)_missing.log; \
	  if [ $$status -ne 0 ]; then echo "hold buffer count failed on a missing database, as it must"; \
	  else echo "hold buffer count passed a missing database"; exit 1; fi

# CLOCK ARRIVALS
# Earliest, mean and latest clock arrival of each tree in every mode, through
# the clock gates, on the final routed database with its SPEF, at SS and FF.
# Starts no flow step.
ARRIVALS_LOG = $(CURDIR)/build/ci/clock_arrivals
ARRIVALS_RUN = CLOCK_DB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef \
  CLOCK_SDC_DIR=$(CURDIR)/constraints $(LAYOUT_RUN) scripts/clock_arrivals.tcl

.PHONY: clock-arrivals
clock-arrivals:
	@mkdir -p $(dir $(ARRIVALS_LOG))
	@status=0; $(foreach corner,SS FF, \
	  CLOCK_CORNER=$(corner) CLOCK_LIBS="$(strip $(call view_libs,$(corner)))" $(ARRIVALS_RUN) \
	    > $(ARRIVALS_LOG)_$(corner).log 2>&1 || status=1; \
	  grep -E '^(mode|func_g|scan_shift|FAIL|CLOCK)' $(ARRIVALS_LOG)_$(corner).log;) exit $$status

# CLOCK GATE ENABLES
# Worst setup and hold slack over the enable and test enable of every clock
# gate in each mode, on the final routed database with its SPEF, at SS and FF,
# with its failing cases (make gate-enable-slack-bad). Starts no flow step.
GATES_LOG  = $(CURDIR)/build/ci/gate_enable_slack
GATES_DB   = $(FINAL_RESULTS)/6_final.odb
GATES_SPEF = $(FINAL_RESULTS)/6_final.spef
GATES_ENV  = GATE_DB=$(GATES_DB) GATE_SPEF=$(GATES_SPEF) GATE_SDC_DIR=$(CURDIR)/constraints

.PHONY: gate-enable-slack gate-enable-slack-bad
gate-enable-slack:
	@mkdir -p $(dir $(GATES_LOG))
	@status=0; $(foreach corner,SS FF, \
	  GATE_CORNER=$(corner) GATE_LIBS="$(strip $(call view_libs,$(corner)))" $(GATES_ENV) \
	    $(LAYOUT_RUN) scripts/gate_enable_slack.tcl > $(GATES_LOG)_$(corner).log 2>&1 || status=1; \
	  grep -q '^GATE ENABLE SLACK DONE' $(GATES_LOG)_$(corner).log || status=1; \
	  grep -E '^(mode|clock gates|func_g|scan_shift|  untimed|FAIL|GATE)' $(GATES_LOG)_$(corner).log;) exit $$status

# A missing database, a layout without clock gates, constraints without a
# clock and enables held by case analysis must each fail with their own line
# (tests/cases/gate_enable_slack). A case with a Tcl script runs on the copy
# of the database that its script writes, which is removed afterwards.
GATES_CASES = missing_database:'FAIL input' no_gates:'FAIL no clock gate in' \
  no_clocks:'FAIL func_g4: the constraints create no clock' held_enables:'FAIL func_g4 SS: no timed setup path'

gate-enable-slack-bad:
	@mkdir -p $(dir $(GATES_LOG))
	@status=0; for case in $(GATES_CASES); do \
	  name=$${case%%:*}; says=$${case#*:}; log=$(GATES_LOG)_$$name.log; database=$(GATES_DB); \
	  if [ -f tests/cases/gate_enable_slack/$$name.tcl ]; then \
	    database=$(GATES_LOG)_$$name.odb; \
	    CASE_INPUT=$(GATES_DB) CASE_OUTPUT=$$database $(LAYOUT_RUN) tests/cases/gate_enable_slack/$$name.tcl \
	      > $(GATES_LOG)_$$name.edit.log 2>&1 && [ -s $$database ] \
	      || { echo "$$name: the case's database was not written, see $(GATES_LOG)_$$name.edit.log"; status=1; continue; }; \
	  fi; \
	  GATE_CORNER=SS GATE_LIBS="$(strip $(call view_libs,SS))" $(GATES_ENV) GATE_DB=$$database \
	    env $$(cat tests/cases/gate_enable_slack/$$name.env) $(LAYOUT_RUN) scripts/gate_enable_slack.tcl > $$log 2>&1; \
	  result=$$?; [ $$database = $(GATES_DB) ] || rm -f $$database; \
	  grep -E '^FAIL|^GATE' $$log | sed "s/^/$$name: /"; \
	  if [ $$result -ne 0 ] && grep -q "^$$says" $$log; then \
	    echo "$$name: the gate enable check failed, as it must"; \
	  else echo "$$name: the gate enable check did not fail with '$$says'"; status=1; fi; \
	done; \
	exit $$status

# SCAN CAPTURE TIMING
# Worst setup and hold in scan capture (constraints/scan_capture.sdc) on the
# part's final routed database with its SPEF, at SS and FF, inside each
# domain, between domains and at the ports, with its failing cases (make
# capture-timing-bad). PART=derivative times the derivative's layout. Starts
# no flow step.
CAPTURE_LOG  = $(PART_BUILD)/ci/capture_timing
CAPTURE_DB   = $(FINAL_RESULTS)/6_final.odb
CAPTURE_ENV  = CAPTURE_DB=$(CAPTURE_DB) CAPTURE_SPEF=$(FINAL_RESULTS)/6_final.spef \
  CAPTURE_SDC=constraints/scan_capture.sdc
CAPTURE_RUN  = $(LAYOUT_EXE) -exit -no_init -threads 4

.PHONY: capture-timing capture-timing-bad
capture-timing:
	@mkdir -p $(dir $(CAPTURE_LOG))
	@status=0; $(foreach corner,SS FF, \
	  CAPTURE_CORNER=$(corner) CAPTURE_LIBS="$(strip $(call view_libs,$(corner)))" $(CAPTURE_ENV) \
	    $(CAPTURE_RUN) scripts/capture_timing.tcl > $(CAPTURE_LOG)_$(corner).log 2>&1 || status=1; \
	  grep -q '^CAPTURE TIMING DONE' $(CAPTURE_LOG)_$(corner).log || status=1; \
	  grep -E '^(domain|capture|xsource|FAIL|CAPTURE)' $(CAPTURE_LOG)_$(corner).log;) exit $$status

# A missing database, constraints without a clock and constraints that ask
# for 100 ps of hold margin must each fail with their own line
# (tests/cases/capture_timing).
CAPTURE_CASES = missing_database:'FAIL input' no_clock:'FAIL the constraints create no clock' \
  hold_margin:'FAIL SS: hold between domains misses'

capture-timing-bad:
	@mkdir -p $(dir $(CAPTURE_LOG))
	@status=0; for case in $(CAPTURE_CASES); do \
	  name=$${case%%:*}; says=$${case#*:}; log=$(CAPTURE_LOG)_$$name.log; \
	  CAPTURE_CORNER=SS CAPTURE_LIBS="$(strip $(call view_libs,SS))" $(CAPTURE_ENV) \
	    env $$(cat tests/cases/capture_timing/$$name.env) $(CAPTURE_RUN) scripts/capture_timing.tcl > $$log 2>&1; \
	  result=$$?; \
	  grep -E '^FAIL|^CAPTURE' $$log | sed "s/^/$$name: /"; \
	  if [ $$result -ne 0 ] && grep -q "^$$says" $$log; then \
	    echo "$$name: the capture timing check failed, as it must"; \
	  else echo "$$name: the capture timing check did not fail with '$$says'"; status=1; fi; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF, one SDC per mode and Liberty models of
# each mode and corner at both speed grades, written into the part's views
# folder (build/views, build/derivative/views) from its last routed database
# and checked there. make views-release copies the LEF, Liberty and SDC views
# into views/ or views/derivative/ for the commit. make views-bad shows the
# checks fail on damaged copies (tests/cases/views).
include tools/views.mk

# CI
# Runs on every landing. The default part and the derivative each run their
# steps in their own build folder (PART_BUILD), side by side in one make.
# Every step runs even when another has failed, and the verdict, time and log
# of each (build/ci/PART-STEP.log) are listed at the end and kept in
# build/ci/steps.txt. The unit testbenches, the assertion runs and the failing
# cases of the testbench run in make own-checks, outside CI.
CI_PARTS            = default derivative
CI_STEPS            = flow equiv signoff-early floorplan floorplan-bad flow-bad signoff-bench
CI_STEPS_default    = $(CI_STEPS)
CI_STEPS_derivative = flow equiv signoff-early floorplan signoff-bench
CI_BENCH_default    = lock,design,bench,mutants,coverage
CI_BENCH_derivative = lock,design,bench
CI_LOGS    = $(CURDIR)/build/ci
CI_LIMIT   = 3600
CI_CORES   = 8
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
CI_OUT     = $(patsubst $(CURDIR)/%,%,$(PART_BUILD))

# LANES
# Each part's flow and early sign-off run, the longest chain, takes a lane of
# three cores. The other steps run one after another in a third lane of two
# cores, so CI never takes more than CI_CORES.
CI_SLOTS                    = 3
CI_STEP_CORES               = 2
CI_STEP_CORES_flow          = 3
CI_STEP_CORES_signoff-early = 3
CI_LANE = $(filter $(addsuffix .%,$(CI_PARTS)), \
  derivative.signoff-bench default.equiv derivative.equiv default.floorplan default.floorplan-bad \
  default.flow-bad derivative.floorplan default.signoff-bench)

# The steps after the flow take its placement as it stands, because they run
# side by side and must not rewrite its stage keys at the same time.
CI_PLACED = -o $(STAMPS)/synth.done -o $(STAMPS)/global_place.done

# A whole sign-off run takes most of the machine, so a step waits until none
# is running. Partial runs (--only, --early) are not waited for, so that the
# two parts' sign-off steps can run side by side. The bracket keeps the
# pattern from matching the shell of this line.
SIGNOFF_WAIT = waited=0; \
  while pgrep -af '[/]opt/signoff run' | grep -qv -e ' --only' -e ' --early'; do \
    sleep 20; waited=$$((waited + 20)); done; \
  echo "waited $$waited s for a whole sign-off run"

# A step's make gets no job slots from the make that starts it, because the
# flow's make would otherwise start its stages in parallel. Note that it gets
# no -n either, so make -n ci runs the steps.
CI_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

.PHONY: ci ci-all $(addprefix ci-step-,$(CI_STEPS))
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/steps.txt $(CI_LOGS)/*.result $(CI_LOGS)/*.pass
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_SLOTS) ci-all; \
	{ $(foreach part,$(CI_PARTS),$(foreach step,$(CI_STEPS_$(part)), \
	  cat $(CI_LOGS)/$(part).$(step).result 2> /dev/null \
	    || printf "FAIL %-10s %-14s     - s  not run\n" $(part) $(step);)) } > $(CI_LOGS)/steps.txt; \
	echo; cat $(CI_LOGS)/steps.txt; \
	grep '^FAIL' $(CI_LOGS)/steps.txt | while read verdict part step rest; do \
	  echo "$$part $$step:"; tail -5 $(CI_LOGS)/$$part-$$step.log 2> /dev/null | sed 's/^/    /'; done; \
	passed=$$(grep -c '^PASS' $(CI_LOGS)/steps.txt); \
	failed=$$(grep -c '^FAIL' $(CI_LOGS)/steps.txt); \
	echo "$$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ]

ci-all: $(foreach part,$(CI_PARTS),$(addprefix ci-run-$(part).,$(CI_STEPS_$(part))))

# Steps that read a part's placement wait for its flow, and each step of the
# third lane waits for the one before it.
$(foreach part,$(CI_PARTS),$(eval \
  $(addprefix ci-run-$(part).,$(filter-out flow signoff-bench,$(CI_STEPS_$(part)))): ci-run-$(part).flow))
$(foreach pair,$(join $(wordlist 2,$(words $(CI_LANE)),$(CI_LANE)),$(addprefix :,$(CI_LANE))), \
  $(eval ci-run-$(subst :,: ci-run-,$(pair))))

# A step whose part has no placement fails without running.
CI_CORES_OF_STEP = $(or $(CI_STEP_CORES_$(patsubst .%,%,$(suffix $*))),$(CI_STEP_CORES))

ci-run-%:
	@part=$(basename $*); step=$(patsubst .%,%,$(suffix $*)); log=$(CI_LOGS)/$$part-$$step.log; \
	start=$$(date +%s); \
	if [ $$step != flow ] && [ $$step != signoff-bench ] && [ ! -f $(CI_LOGS)/$$part.flow.pass ]; then \
	  echo "not run: the flow of part $$part failed" > $$log; verdict=FAIL; \
	elif timeout $(CI_LIMIT) $(CI_ENV) $(MAKE) --no-print-directory ci-step-$$step PART=$$part \
	    CI_STEP_CORES=$(CI_CORES_OF_STEP) FLOW_THREADS=$(CI_CORES_OF_STEP) > $$log 2>&1; then \
	  verdict=PASS; touch $(CI_LOGS)/$*.pass; \
	else verdict=FAIL; fi; \
	printf "%s %-10s %-14s %5d s  build/ci/%s\n" $$verdict $$part $$step $$(( $$(date +%s) - start )) $$part-$$step.log \
	  | tee $(CI_LOGS)/$*.result

ci-step-flow:
	$(MAKE) --no-print-directory ci-flow

ci-step-equiv:
	$(MAKE) --no-print-directory equiv $(CI_PLACED)

# The DEF is written by ci-flow's checks and must be from this placement.
ci-step-signoff-early:
	test $(PLACED_DEF) -nt $(FLOW_RESULTS)/3_3_place_gp.odb
	@$(SIGNOFF_WAIT)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_STEP_CORES) --early $(PLACED_DEF) --out $(CI_OUT)/signoff-early

ci-step-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=global_place $(CI_PLACED)

ci-step-floorplan-bad:
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_STAGE=global_place $(CI_PLACED)

ci-step-flow-bad:
	$(MAKE) --no-print-directory ci-flow-bad $(CI_PLACED)

ci-step-signoff-bench:
	@$(SIGNOFF_WAIT)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_STEP_CORES) --only $(CI_BENCH_$(PART)) --out $(CI_OUT)/signoff-ci

# PROTOCOL MODEL CHECK
# Both Murphi models and their planted faults, outside CI (about nine minutes)
.PHONY: model
model:
	$(MAKE) -C model check mutant

# SIGN-OFF
# make signoff rebuilds both parts to GDS with their hand-off views and runs
# the sign-off command on each, one part after the other, beside the
# project's own checks that the command does not make. make signoff-part
# signs off the part that PART names.
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
ifeq ($(PART),derivative)
SIGNOFF_CONFIG = signoff/pta_derivative.toml
SIGNOFF_OUT    = build/signoff/pta_derivative
FROZEN_START   = release-1.4
else
SIGNOFF_CONFIG = signoff/pta.toml
SIGNOFF_OUT    = build/signoff/pta
FROZEN_START   = release-1.3
endif
SIGNOFF_FLAGS ?=

# The planted faults run make in copies of the project, so this make's own
# flags (a dry run or -k, say) must not reach them.
SIGNOFF_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

.PHONY: signoff signoff-part own-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-part PART=default || status=1; \
	$(MAKE) --no-print-directory signoff-part PART=derivative || status=1; \
	exit $$status

signoff-part: $(STAMPS)/synth.done $(FINAL_DONE) power-sources views $(FROZEN_START)
	@$(SIGNOFF_WAIT)
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@status=0; \
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	  > $(SIGNOFF_OUT).log 2>&1 & signoff_pid=$$!; \
	if [ $(PART) = derivative ]; then \
	  $(MAKE) --no-print-directory derivative-power > build/signoff/derivative_power.out 2>&1 & power_pid=$$!; fi; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_OUT).log; \
	if [ $(PART) = derivative ]; then \
	  wait $$power_pid || status=1; cat build/signoff/derivative_power.out; \
	else $(MAKE) --no-print-directory speed-grade-power POWER_RUN=$(SIGNOFF_OUT) || status=1; fi; \
	exit $$status

# The unit testbenches with their failing cases, the top testbench's failing
# cases and its assertion runs, scan shift, the four-state reset check and the
# rate switch run on the routed netlist, the rate switch run with SS and FF
# delays over three seeds at the period of each speed grade, scan capture
# timing, the abstract's signal pins against release 1.4's, the clock tree,
# outline and threshold figures of the routed database, and the floorplan and
# spare check of the final layout. The equivalence proof of the placed
# netlist must fail on a changed gate. For the release 1.1 patch the patch's
# two proofs, the same failing proof on the patched netlist and the patch
# stage's stops on a bad net and a used spare run instead. Every step runs,
# and the target fails if any of them failed.
own-checks: $(FINAL_DONE)
	@status=0; \
	$(MAKE) --no-print-directory unit || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk tb-negative || status=1; \
	$(MAKE) --no-print-directory -k -f tools/sim.mk tb-assert tb-assert-negative || status=1; \
	$(MAKE) --no-print-directory netsim NETSIM_STAGE=route || status=1; \
	$(MAKE) --no-print-directory netsim-rate-sdf-grades || status=1; \
	$(MAKE) --no-print-directory negative-scripts-bad NETSIM_STAGE=route || status=1; \
	$(MAKE) --no-print-directory gate-enable-slack gate-enable-slack-bad || status=1; \
	$(MAKE) --no-print-directory capture-timing capture-timing-bad || status=1; \
	$(MAKE) --no-print-directory lef-pins-check || status=1; \
	$(MAKE) --no-print-directory physical-targets TARGETS_DB=$(FINAL_RESULTS)/6_final.odb \
	  TARGETS_SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=final || status=1; \
	$(MAKE) --no-print-directory hold-buffers HOLD_DB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory hold-buffers-bad || status=1; \
	$(MAKE) --no-print-directory grt-overflow-bad || status=1; \
	$(MAKE) --no-print-directory speed-grade-power-bad || status=1; \
	if [ $(FINAL_VARIANT) = eco ]; then \
	  $(MAKE) --no-print-directory eco-equiv || status=1; \
	  $(MAKE) --no-print-directory eco-equiv-bad || status=1; \
	  $(MAKE) --no-print-directory eco-bad || status=1; \
	else \
	  $(MAKE) --no-print-directory equiv-bad || status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "OWN CHECKS PASS"; else echo "OWN CHECKS FAIL"; fi; \
	exit $$status

# RELEASE
# From a clean checkout: release 1.3's and release 1.4's layouts from their
# commits (the starts of the two parts' frozen checks), the default part to
# GDS with its routed DEF held to release 1.6's SHA-256, the derivative laid
# out afresh, both parts' views, and for each part the sign-off command with
# the release bars (every check, the faults marked for release too, and no
# open item) beside the project's own checks. The parts are signed off one
# after the other, and each sign-off's output is kept in a log and printed
# once its own checks have ended.
ifeq ($(PART),derivative)
RELEASE_OUT = build/signoff/release_derivative
else
RELEASE_OUT = build/signoff/release
endif

.PHONY: release release-part
release:
	@status=0; \
	$(MAKE) --no-print-directory release-1.3 release-1.4 || status=1; \
	$(MAKE) --no-print-directory default-def-check || status=1; \
	$(MAKE) --no-print-directory release-part PART=default || status=1; \
	$(MAKE) --no-print-directory release-part PART=derivative || status=1; \
	if [ $$status -eq 0 ]; then echo "RELEASE PASS"; else echo "RELEASE FAIL"; fi; \
	exit $$status

release-part: $(STAMPS)/synth.done $(FINAL_DONE) power-sources views $(FROZEN_START)
	@$(SIGNOFF_WAIT)
	@mkdir -p $(dir $(RELEASE_OUT))
	@status=0; \
	$(SIGNOFF_ENV) signoff run $(SIGNOFF_CONFIG) -j $(CI_CORES) --release --out $(RELEASE_OUT) \
	  > $(RELEASE_OUT).log 2>&1 & signoff_pid=$$!; \
	if [ $(PART) = derivative ]; then \
	  $(MAKE) --no-print-directory derivative-power > build/signoff/derivative_power.out 2>&1 & power_pid=$$!; fi; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(RELEASE_OUT).log; \
	if [ $(PART) = derivative ]; then \
	  wait $$power_pid || status=1; cat build/signoff/derivative_power.out; \
	else $(MAKE) --no-print-directory speed-grade-power POWER_RUN=$(RELEASE_OUT) || status=1; fi; \
	if [ $$status -eq 0 ]; then echo "RELEASE PART PASS $(PART)"; else echo "RELEASE PART FAIL $(PART)"; fi; \
	exit $$status

# POWER
# make power-report sums a sign-off run's power by unit, macro and register
# bank and gives the bound of ideal gating (POWER_RUN, default the last whole
# run). The full-traffic window of the Gen4 workload run is found by running
# the bench with a probe above it, and written into
# signoff/pta_full_traffic.toml. make signoff-full-traffic runs the sign-off
# command's power and IR checks on that window in a folder of their own.
POWER_RUN ?= $(SIGNOFF_OUT)

.PHONY: power-report full-traffic-window signoff-full-traffic
power-report:
	python3 scripts/power_report.py $(POWER_RUN)

full-traffic-window:
	sh scripts/traffic_window.sh $(CURDIR)/build/traffic signoff/pta_full_traffic.toml

signoff-full-traffic: $(FINAL_DONE) power-sources
	@$(SIGNOFF_WAIT)
	$(SIGNOFF_ENV) signoff run signoff/pta_full_traffic.toml -j $(CI_CORES) --only power,ir --out build/signoff/full_traffic
	python3 scripts/power_report.py build/signoff/full_traffic --title 'full-traffic window' --banks 20

# SPEED GRADE POWER
# The sign-off measures power and IR drop at 1.0 GHz, where the testbench
# runs. scripts/speed_grade_power.py scales them to the speed grade's clock
# and holds them to its power goal and the IR-drop limit.
SPEED_GRADE_POWER = python3 scripts/speed_grade_power.py --measured-ps 1000 --grade-ps $(PTA_PERIOD_PS) --ir-max 2
SPEED_GRADE_CASES = $(wildcard tests/cases/speed_grade_power/*.json)

.PHONY: speed-grade-power speed-grade-power-full-traffic speed-grade-power-bad
speed-grade-power:
	$(SPEED_GRADE_POWER) --power-max 77.8 $(POWER_RUN)/report.json

speed-grade-power-full-traffic:
	$(SPEED_GRADE_POWER) build/signoff/full_traffic/report.json

speed-grade-power-bad:
	@status=0; \
	for case in $(SPEED_GRADE_CASES); do \
	  if $(SPEED_GRADE_POWER) --power-max 77.8 $$case > build/speed_grade_case.txt 2>&1; then \
	    echo "FAIL $$case: not caught"; status=1; \
	  else echo "caught $$case: $$(grep -m1 FAIL build/speed_grade_case.txt)"; fi; \
	done; \
	[ -n "$(SPEED_GRADE_CASES)" ] || { echo "FAIL no cases"; status=1; }; \
	exit $$status

# DERIVATIVE POWER AND IR DROP
# The locked limits set power.macro_mw.fakeram_256x64, and the sign-off
# command refuses a macro power for a macro that the layout lacks, so the
# derivative's own configuration cannot run its power and ir checks
# (signoff/pending). This target runs those two checks of the command on a
# copy of the derivative's configuration whose copy of the locked limits
# lacks that one key, for the workload and for the full-traffic window, and
# scales both to the speed grade's clock. The copies are written into the
# build folder and fail unless exactly that one line was left out.
DPOWER = $(CURDIR)/build/derivative/power

.PHONY: derivative-power
derivative-power:
	@mkdir -p $(DPOWER)
	@grep -v '^macro_mw\.fakeram_256x64 ' signoff/pta.limits.toml > $(DPOWER)/pta.limits.toml
	@test $$(diff signoff/pta.limits.toml $(DPOWER)/pta.limits.toml | grep -c '^<') = 1 \
	  || { echo "FAIL the copy of the locked limits does not lack exactly one line"; exit 1; }
	@sed 's|"signoff/pta.limits.toml"|"build/derivative/power/pta.limits.toml"|' signoff/pta_derivative.toml \
	  > $(DPOWER)/pta_derivative_power.toml
	@grep -q 'build/derivative/power/pta.limits.toml' $(DPOWER)/pta_derivative_power.toml \
	  || { echo "FAIL the derivative's configuration does not include the locked limits"; exit 1; }
	@{ echo 'include = ["build/derivative/power/pta_derivative_power.toml"]'; \
	  sed -n '/^\[power\]/,$$p' signoff/pta_full_traffic.toml; } > $(DPOWER)/pta_derivative_full_traffic.toml
	@mkdir -p build/signoff
	@status=0; \
	$(SIGNOFF_ENV) signoff run build/derivative/power/pta_derivative_power.toml -j 2 --only power,ir \
	  --out build/signoff/derivative_power > build/signoff/derivative_power.log 2>&1 & workload=$$!; \
	$(SIGNOFF_ENV) signoff run build/derivative/power/pta_derivative_full_traffic.toml -j 2 --only power,ir \
	  --out build/signoff/derivative_full_traffic > build/signoff/derivative_full_traffic.log 2>&1 & window=$$!; \
	wait $$workload || status=1; wait $$window || status=1; \
	for run in derivative_power derivative_full_traffic; do \
	  echo "$$run:"; grep -E '^(PASS|FAIL|ERROR|SIGNOFF)|error run' build/signoff/$$run.log; done; \
	$(SPEED_GRADE_POWER) --power-max 77.8 build/signoff/derivative_power/report.json || status=1; \
	$(SPEED_GRADE_POWER) build/signoff/derivative_full_traffic/report.json || status=1; \
	exit $$status

# IR-DROP FEED POINTS
# signoff/power_sources.toml (signoff/power_sources_derivative.toml for the
# derivative) is generated from the part's routed DEF: the chip's M8 straps
# every 12 um for each net cross the block's M7 straps.
POWER_SOURCES = signoff/power_sources$(if $(filter derivative,$(PART)),_derivative).toml

.PHONY: power-sources
power-sources: $(FINAL_DONE)
	python3 scripts/power_sources.py $(FINAL_RESULTS)/6_final.def --pitch 12 --first 6 \
	  --output $(POWER_SOURCES)
