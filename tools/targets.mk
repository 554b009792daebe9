# PHYSICAL TARGETS
# Included by the top Makefile after the flow's variables. Judges a database
# after the clock tree; TARGETS_DB=.../5_route.odb TARGETS_SPEF=.../6_final.spef
# takes the routed one with its parasitics.

TARGETS_DB   ?= $(FLOW_RESULTS)/4_cts.odb
TARGETS_SPEF ?=
TARGETS_LOG   = $(CURDIR)/build/ci/physical_targets
TARGETS_ENV   = PHYSICAL_SPEF=$(TARGETS_SPEF) \
  PHYSICAL_LIBS="$(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))" \
  PHYSICAL_SDC_DIR=$(CURDIR)/constraints PLATFORM_DIR=$(ASAP7_DIR)
TARGETS_RUN   = PHYSICAL_DB=$(TARGETS_DB) $(TARGETS_ENV) $(LAYOUT_RUN) scripts/physical_targets.tcl

.PHONY: physical-targets physical-targets-bad
physical-targets:
	@mkdir -p $(dir $(TARGETS_LOG))
	@$(TARGETS_RUN) > $(TARGETS_LOG).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|clock sinks)|^[0-9]+ passed' $(TARGETS_LOG).log; \
	  tail -1 $(TARGETS_LOG).log | grep -qE '^[0-9]+ passed, 0 failed$$' && exit $$status; exit 1

# A skew target tightened far below what any tree gives must fail, and so
# must a database whose die is one row taller than the frozen outline
physical-targets-bad:
	@mkdir -p $(dir $(TARGETS_LOG))
	@env $$(cat tests/cases/physical_targets/tight_skew.env) $(TARGETS_RUN) > $(TARGETS_LOG)_bad.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^[0-9]+ passed' $(TARGETS_LOG)_bad.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL core skew' $(TARGETS_LOG)_bad.log; then \
	    echo "physical targets failed on the tightened skew, as they must"; \
	  else echo "physical targets passed a skew target of 1 ps"; exit 1; fi
	@OUTLINE_IN=$(TARGETS_DB) OUTLINE_OUT=$(dir $(TARGETS_LOG))changed_outline.odb \
	  $(LAYOUT_RUN) tests/cases/physical_targets/changed_outline.tcl > $(TARGETS_LOG)_outline.log 2>&1
	@PHYSICAL_DB=$(dir $(TARGETS_LOG))changed_outline.odb $(TARGETS_ENV) \
	  $(LAYOUT_RUN) scripts/physical_targets.tcl >> $(TARGETS_LOG)_outline.log 2>&1; \
	  status=$$?; grep -E '^FAIL|^[0-9]+ passed' $(TARGETS_LOG)_outline.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL die outline' $(TARGETS_LOG)_outline.log; then \
	    echo "physical targets failed on the changed outline, as they must"; \
	  else echo "physical targets passed a die one row taller than frozen"; exit 1; fi
