# HAND-OFF VIEWS
# Included by the top Makefile after the flow's variables. The views are
# written from the last routed database and never start the layout.

VIEWS        = $(CURDIR)/build/views
VIEW_WORK    = $(VIEWS)/work
VIEW_MODES   = func_g4 func_g3 scan_shift
VIEW_TIMED   = func_g4 func_g3
VIEW_CORNERS = SS TT FF
VIEW_JOBS    = 4
VIEW_RUN     = $(LAYOUT_EXE) -exit -no_init -threads 1
VIEW_ROUTED  = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

# $(1) corner (SS, TT or FF); the macros have one typical view for all
view_libs = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(SYNTH_MACRO_LIBS)

VIEW_FILES = $(addprefix $(VIEWS)/,pta.gds pta.lef pta.v pta.spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/pta_$(mode).sdc) \
  $(foreach mode,$(VIEW_TIMED),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pta_$(mode)_$(corner).lib))

# COPIES OF THE ROUTED RESULTS
$(VIEWS)/pta.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	@echo "view $(notdir $@)"
	@cp $< $@

$(VIEWS)/pta.v: $(FLOW_RESULTS)/6_final.v
	@mkdir -p $(VIEWS)
	@echo "view $(notdir $@)"
	@cp $< $@

$(VIEWS)/pta.spef: $(FLOW_RESULTS)/6_final.spef
	@mkdir -p $(VIEWS)
	@echo "view $(notdir $@)"
	@cp $< $@

# ABSTRACT
$(VIEWS)/pta.lef: $(FLOW_RESULTS)/6_final.odb scripts/write_lef_view.tcl
	@mkdir -p $(VIEW_WORK)
	@echo "view $(notdir $@)"
	@VIEW_DB=$< VIEW_LEF=$@ $(VIEW_RUN) scripts/write_lef_view.tcl > $(VIEW_WORK)/pta_lef.log 2>&1 \
	  || { rm -f $@; tail -5 $(VIEW_WORK)/pta_lef.log; exit 1; }

# MODE CONSTRAINTS
# The committed SDC is read on the routed design at the slow corner and
# written back, so the port budgets stand against the routed tree and the
# file needs none of the sign-off helpers.
$(VIEWS)/pta_%.sdc: constraints/%.sdc $(VIEW_ROUTED) scripts/write_timing_view.tcl
	@mkdir -p $(VIEW_WORK)
	@echo "view $(notdir $@)"
	@VIEW_LIBS="$(strip $(call view_libs,SS))" VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  VIEW_SDC=$(CURDIR)/$< VIEW_SDC_OUT=$@ $(VIEW_RUN) scripts/write_timing_view.tcl > $(VIEW_WORK)/pta_$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -5 $(VIEW_WORK)/pta_$*_sdc.log; exit 1; }

# The timing models take the constraints without set_driving_cell, because
# the model counts the clock port's driver into every arc.
$(VIEW_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	@sed '/^ *set_driving_cell/d' $< > $@

# TIMING MODELS
# $(1) mode, $(2) corner
define timing_view
$(VIEWS)/pta_$(1)_$(2).lib: $(VIEW_WORK)/$(1).sdc $(VIEW_ROUTED) scripts/write_timing_view.tcl
	@echo "view $$(notdir $$@)"
	@VIEW_LIBS="$(strip $(call view_libs,$(2)))" VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  VIEW_SDC=$(VIEW_WORK)/$(1).sdc VIEW_NAME=pta_$(1)_$(2) VIEW_LIB=$$@ \
	  $(VIEW_RUN) scripts/write_timing_view.tcl > $(VIEW_WORK)/pta_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -5 $(VIEW_WORK)/pta_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_TIMED),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# CHECKS
VIEW_CHECK = VIEW_TECH_LEF=$(SYNTH_TECH_LEF) VIEW_DEF=$(FLOW_RESULTS)/6_final.def \
  VIEW_CELL_LIBS="$(strip $(call view_libs,SS))" VIEW_MODES="$(VIEW_MODES)" \
  VIEW_TIMED="$(VIEW_TIMED)" VIEW_CORNERS="$(VIEW_CORNERS)" sh scripts/check_views.sh

.PHONY: views view-files views-bad
views:
	@$(MAKE) --no-print-directory -j $(VIEW_JOBS) view-files
	@$(VIEW_CHECK) $(VIEWS)

view-files: $(VIEW_FILES)

# The same checks on a copy of the views whose LEF is cut in half
views-bad: views
	@sh tests/cases/views/truncated_lef.sh $(VIEWS) $(CURDIR)/build/views-bad
	@if $(VIEW_CHECK) $(CURDIR)/build/views-bad > $(CURDIR)/build/views-bad/check.txt; then \
	  echo "the view checks passed a truncated LEF"; exit 1; fi
	@grep '^FAIL\|passed' $(CURDIR)/build/views-bad/check.txt
	@grep -q '^FAIL lef' $(CURDIR)/build/views-bad/check.txt
	@echo "the view checks failed on the truncated LEF, as they must"
