# HAND-OFF VIEWS
# Included by the top Makefile after the flow's variables. The views are
# written from the last routed database and never start the layout.

VIEWS        = $(PART_BUILD)/views
VIEW_WORK    = $(VIEWS)/work
VIEW_RAW     = $(VIEW_WORK)/raw
VIEW_JOBS    = 4
VIEW_RUN     = $(LAYOUT_EXE) -exit -no_init -threads 1
VIEW_ROUTED  = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef

# The default part's views are committed in views/, the derivative's in a
# folder of its own below it.
ifeq ($(PART),default)
VIEW_RELEASE = $(CURDIR)/views
else
VIEW_RELEASE = $(CURDIR)/views/$(PART)
endif

# MODES
# The modes of the speed grade (PTA_PERIOD_PS) and the two functional modes
# again at 1.0 GHz, which the sign-off also times. A 1g0 mode reads the
# constraints of the mode that its name starts with.
VIEW_MODES  = func_g4 func_g3 scan_shift func_g4_1g0 func_g3_1g0
view_source = $(patsubst %_1g0,%,$(1))
view_period = $(if $(filter %_1g0,$(1)),1000,$(PTA_PERIOD_PS))

# Timing model corners of each mode. Shift is modelled at SS and FF only,
# for the host router's chip, which times its chains through both copies of
# the block (setup at the slow corner, hold at the fast one).
corners_func_g4     = SS TT FF
corners_func_g3     = SS TT FF
corners_scan_shift  = SS FF
corners_func_g4_1g0 = SS TT FF
corners_func_g3_1g0 = SS TT FF
VIEW_TIMING = $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(corners_$(mode))))

# $(1) corner (SS, TT or FF); the macros have one typical view for all
view_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)

VIEW_FILES = $(addprefix $(VIEWS)/,pta.gds pta.lef pta.v pta.spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/pta_$(mode).sdc) \
  $(foreach view,$(VIEW_TIMING),$(VIEWS)/pta_$(view).lib)

# FIRST LINE
# laypnr heads each file it writes with its own name and version (and the
# SDC with the libraries it read). That header is replaced by the name of
# this target, so that a view written by another release of the tool still
# equals its committed copy.
HASH       := \#
TEXT_STAMP := $(HASH) written by make views
LIB_STAMP  := /* written by make views */

# The banner that write_sdc puts on the SDC and the Liberty writer's own
# comment on early times are dropped with it.
# $(1) first line, $(2) file as written, $(3) view
view_stamp = { echo '$(1)'; sed -e '1,2{/generated-by:/d;/^$(HASH) libraries:/d}' \
  -e '/^$(HASH)$(HASH)*$$/d' -e '/^$(HASH) Created by write_sdc$$/d' \
  -e '/^ *\/\* Early times stand in the groups with an sdf_cond\. \*\/$$/d' $(2); } > $(3) || { rm -f $(3); exit 1; }

# COPIES OF THE ROUTED RESULTS
$(VIEWS)/pta.gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	@echo "view $(notdir $@)"
	@cp $< $@

$(VIEWS)/pta.v: $(FINAL_RESULTS)/6_final.v
	@mkdir -p $(VIEWS)
	@echo "view $(notdir $@)"
	@cp $< $@

$(VIEWS)/pta.spef: $(FINAL_RESULTS)/6_final.spef
	@mkdir -p $(VIEWS)
	@echo "view $(notdir $@)"
	@cp $< $@

# ABSTRACT
$(VIEWS)/pta.lef: $(FINAL_RESULTS)/6_final.odb scripts/write_lef_view.tcl
	@mkdir -p $(VIEW_RAW)
	@echo "view $(notdir $@)"
	@rm -f $(VIEW_RAW)/pta.lef
	@VIEW_DB=$< VIEW_LEF=$(VIEW_RAW)/pta.lef $(VIEW_RUN) scripts/write_lef_view.tcl > $(VIEW_WORK)/pta_lef.log 2>&1 \
	  || { rm -f $@; tail -5 $(VIEW_WORK)/pta_lef.log; exit 1; }
	@$(call view_stamp,$(TEXT_STAMP),$(VIEW_RAW)/pta.lef,$@)

# MODE CONSTRAINTS
# The committed SDC is read on the routed design at the slow corner and
# written back, so the port budgets stand against the routed tree and the
# file needs none of the sign-off helpers.
# $(1) mode
define mode_view
$(VIEWS)/pta_$(1).sdc: constraints/$(call view_source,$(1)).sdc $(VIEW_ROUTED) scripts/write_timing_view.tcl
	@mkdir -p $(VIEW_RAW)
	@echo "view $$(notdir $$@)"
	@rm -f $(VIEW_RAW)/pta_$(1).sdc
	@VIEW_LIBS="$(strip $(call view_libs,SS))" VIEW_DB=$(FINAL_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  PTA_PERIOD_PS=$(call view_period,$(1)) VIEW_SDC=$(CURDIR)/constraints/$(call view_source,$(1)).sdc VIEW_SDC_OUT=$(VIEW_RAW)/pta_$(1).sdc \
	  $(VIEW_RUN) scripts/write_timing_view.tcl > $(VIEW_WORK)/pta_$(1)_sdc.log 2>&1 \
	  || { rm -f $$@; tail -5 $(VIEW_WORK)/pta_$(1)_sdc.log; exit 1; }
	@$$(call view_stamp,$(TEXT_STAMP),$(VIEW_RAW)/pta_$(1).sdc,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_view,$(mode))))

# The timing models take the constraints without set_driving_cell, because
# the model counts the clock port's driver into every arc.
$(VIEW_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	@sed '/^ *set_driving_cell/d' $< > $@

# TIMING MODELS
# $(1) mode, $(2) corner
define timing_view
$(VIEWS)/pta_$(1)_$(2).lib: $(VIEW_WORK)/$(call view_source,$(1)).sdc $(VIEW_ROUTED) scripts/write_timing_view.tcl
	@mkdir -p $(VIEW_RAW)
	@echo "view $$(notdir $$@)"
	@rm -f $(VIEW_RAW)/pta_$(1)_$(2).lib
	@VIEW_LIBS="$(strip $(call view_libs,$(2)))" VIEW_DB=$(FINAL_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef \
	  PTA_PERIOD_PS=$(call view_period,$(1)) VIEW_SDC=$(VIEW_WORK)/$(call view_source,$(1)).sdc \
	  VIEW_NAME=pta_$(1)_$(2) VIEW_LIB=$(VIEW_RAW)/pta_$(1)_$(2).lib \
	  $(VIEW_RUN) scripts/write_timing_view.tcl > $(VIEW_WORK)/pta_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -5 $(VIEW_WORK)/pta_$(1)_$(2).log; exit 1; }
	@$$(call view_stamp,$(LIB_STAMP),$(VIEW_RAW)/pta_$(1)_$(2).lib,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(corners_$(mode)),$(eval $(call timing_view,$(mode),$(corner)))))

# CHECKS
# The checks run on the layout tool, like the steps that write the views.
VIEW_CHECK = VIEW_RUN="$(VIEW_RUN)" VIEW_TECH_LEF=$(SYNTH_TECH_LEF) VIEW_DEF=$(FINAL_RESULTS)/6_final.def \
  VIEW_CELL_LIBS="$(strip $(call view_libs,SS))" VIEW_TIMING="$(VIEW_TIMING)" \
  VIEW_MODES="$(foreach mode,$(VIEW_MODES),$(mode):$(call view_source,$(mode)):$(call view_period,$(mode)))" \
  sh scripts/check_views.sh

.PHONY: views view-files views-bad views-release
views:
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files
	@$(VIEW_CHECK) $(VIEWS)

view-files: $(VIEW_FILES)

# COMMITTED VIEWS
# The abstract, the timing models and the mode SDCs of the released layout
# are kept in the part's folder of views/ and compared with the built ones at
# sign-off. GDS, netlist and SPEF are only rebuilt.
VIEW_RELEASED = pta.lef $(foreach mode,$(VIEW_MODES),pta_$(mode).sdc) $(foreach view,$(VIEW_TIMING),pta_$(view).lib)

views-release: views
	@mkdir -p $(VIEW_RELEASE)
	@rm -f $(VIEW_RELEASE)/pta*
	@cp $(addprefix $(VIEWS)/,$(VIEW_RELEASED)) $(VIEW_RELEASE)/
	@echo "$(words $(VIEW_RELEASED)) views copied into $(patsubst $(CURDIR)/%,%,$(VIEW_RELEASE))/"

# DAMAGED VIEWS
# Each case damages one view in a copy of the views. The checks must fail
# on that copy, and the check named after the colon must be among those that
# fail.
VIEW_CASES = truncated_lef:lef truncated_liberty:pta_scan_shift_FF clock_period_changed:sdc_func_g4 \
  delay_line_removed:sdc_scan_shift speed_grade_swapped:sdc_func_g4_1g0
VIEW_BAD   = $(PART_BUILD)/views-bad

views-bad: views
	@status=0; \
	for case in $(VIEW_CASES); do \
	  name=$${case%%:*}; check=$${case#*:}; bad=$(VIEW_BAD)/$$name; \
	  rm -rf $$bad; \
	  sh tests/cases/views/$$name.sh $(VIEWS) $$bad || { echo "$$name: the damaged copy was not made"; status=1; continue; }; \
	  if $(VIEW_CHECK) $$bad > $$bad/check.txt; then \
	    echo "$$name: the view checks passed"; status=1; \
	  elif grep -q "^FAIL $$check:" $$bad/check.txt; then \
	    grep '^FAIL\|passed' $$bad/check.txt | sed "s/^/$$name: /"; \
	    echo "$$name: the view checks failed on $$check, as they must"; \
	  else \
	    echo "$$name: the view checks failed, but not on $$check"; status=1; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory lef-pins-bad || status=1; \
	exit $$status

# PINS OF THE ABSTRACT
# Both parts take the same place in the host router, so the abstract's signal
# pins must equal those of release 1.4 (the default part's committed LEF) in
# name, direction, layer and shape. Other differences are listed only.
LEF_PINS_REFERENCE = $(CURDIR)/views/pta.lef
LEF_PINS_CHECK     = python3 scripts/check_lef_pins.py $(LEF_PINS_REFERENCE)

.PHONY: lef-pins-check lef-pins-bad
lef-pins-check: $(VIEWS)/pta.lef
	@$(LEF_PINS_CHECK) $(VIEWS)/pta.lef

# The check must fail on the part's abstract with one pin moved.
lef-pins-bad: $(VIEWS)/pta.lef
	@bad=$(VIEW_BAD)/pin_moved; rm -rf $$bad; \
	sh tests/cases/views/pin_moved.sh $(VIEWS) $$bad || { echo "pin_moved: the damaged copy was not made"; exit 1; }; \
	if $(LEF_PINS_CHECK) $$bad/pta.lef > $$bad/check.txt; then \
	  echo "pin_moved: the pin check passed"; exit 1; \
	elif grep -q '^FAIL lef-pins:' $$bad/check.txt; then \
	  grep '^FAIL' $$bad/check.txt | sed 's/^/pin_moved: /'; \
	  echo "pin_moved: the pin check failed, as it must"; \
	else \
	  echo "pin_moved: the pin check failed without a verdict"; exit 1; \
	fi
