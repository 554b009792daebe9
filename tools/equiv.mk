# EQUIVALENCE
# Included by the top Makefile after the flow's variables. The proof takes
# the netlist of the global placement that ci-flow builds, and equiv-synth
# the synthesized netlist. Each part proves its own netlists against its own
# RTL (PART_DEFINES) in a folder of its own.

EQUIV_BUILD  = $(PART_BUILD)/equiv
EQUIV_DB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb
EQUIV_CHECK  = EQUIV_LAYOUT="$(LAYOUT_RUN)" EQUIV_SYNTH="$(SYNTH_EXE)" EQUIV_THREADS=$(FLOW_THREADS) \
  EQUIV_LIBS="$(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))" EQUIV_SOURCES="$(RTL_SOURCES)" \
  EQUIV_DEFINES="$(PART_DEFINES)" tools/eqcheck.sh

# Synthesis as the flow runs it, again, for the stages that guide the proof
$(EQUIV_BUILD)/stages.done: SYNTH_SCRIPT = tools/equiv_synth.tcl
$(EQUIV_BUILD)/stages.done: export EQUIV_STAGES = $(EQUIV_BUILD)/in/stages
$(EQUIV_BUILD)/stages.done: $(STAMPS)/synth.done tools/equiv_synth.tcl
	rm -rf $(EQUIV_STAGES)
	mkdir -p $(EQUIV_STAGES)
	$(call run_synthesis,$(EQUIV_BUILD)/synth/pta.v,$(EQUIV_BUILD)/synth,$(EQUIV_BUILD)/synth/synth.log)
	@cmp -s $(EQUIV_BUILD)/synth/pta.v $(FLOW_BUILD)/synth/pta.v \
	  || echo "note: this netlist differs from the flow's, so the stages guide the proof less"
	touch $@

.PHONY: equiv equiv-bad equiv-synth equiv-synth-bad
equiv: $(EQUIV_BUILD)/stages.done $(STAMPS)/global_place.done
	@$(EQUIV_CHECK) $(EQUIV_DB) $(EQUIV_BUILD)

# The synthesized netlist against the RTL, before any layout exists, and the
# same with one gate changed, which must end as not equal
equiv-synth: $(EQUIV_BUILD)/stages.done
	@$(EQUIV_CHECK) $(FLOW_BUILD)/synth/pta.v $(EQUIV_BUILD)

equiv-synth-bad: $(EQUIV_BUILD)/stages.done
	@$(EQUIV_CHECK) $(FLOW_BUILD)/synth/pta.v $(EQUIV_BUILD) tests/cases/equiv/changed_gate_synth.sh \
	  > $(EQUIV_BUILD)/synth_bad.txt 2>&1; \
	  status=$$?; cat $(EQUIV_BUILD)/synth_bad.txt; \
	  if [ $$status -eq 1 ] && grep -q "^equivalence of pta.v with changed_gate_synth.sh: exit 1, NOT-EQUIVALENT" $(EQUIV_BUILD)/synth_bad.txt; then \
	    echo "PASS changed_gate_synth: caught, equivalence of the synthesized netlist ended as not equal"; \
	  else \
	    echo "FAIL changed_gate_synth: not caught, the proof did not end as not equal (exit $$status)"; exit 1; \
	  fi

# RELEASE 1.4 NETLIST
# The default part's synthesized netlist against release 1.4's, rebuilt by
# synthesis in release 1.4's own tree, register by register. The same proof
# with one gate of the default's netlist changed must end as not equal.
REL14_SYNTH  = $(REL14_TREE)/build/flow/synth/pta.v
EQUIV_REL14  = $(CURDIR)/build/equiv-release-1.4
EQUIV_SAME   = EQUIV_THREADS=$(FLOW_THREADS) EQUIV_LIBS="$(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))" \
  tools/eqcheck.sh --netlists

$(REL14_SYNTH): | $(REL14_TREE)/commit.txt
	$(BASE_ENV) -u PTA_PERIOD_PS -u PTA_PART -u PART GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(REL14_TREE) \
	  synth FLOW_THREADS=$(FLOW_THREADS)

.PHONY: equiv-release-1.4 equiv-release-1.4-bad
equiv-release-1.4: $(STAMPS)/synth.done $(REL14_SYNTH)
	@[ $(PART) = default ] || { echo "FAIL release 1.4 has no $(PART) part"; exit 1; }
	@cmp -s $(REL14_SYNTH) $(FLOW_BUILD)/synth/pta.v && echo "the two netlists are byte for byte the same" \
	  || echo "the two netlists differ in text"
	@$(EQUIV_SAME) $(REL14_SYNTH) $(FLOW_BUILD)/synth/pta.v $(EQUIV_REL14)

equiv-release-1.4-bad: $(STAMPS)/synth.done $(REL14_SYNTH)
	@[ $(PART) = default ] || { echo "FAIL release 1.4 has no $(PART) part"; exit 1; }
	@mkdir -p $(EQUIV_REL14)-bad
	@$(EQUIV_SAME) $(REL14_SYNTH) $(FLOW_BUILD)/synth/pta.v $(EQUIV_REL14)-bad tests/cases/equiv/changed_gate_synth.sh \
	  > $(EQUIV_REL14)-bad/verdict.txt 2>&1; \
	  status=$$?; cat $(EQUIV_REL14)-bad/verdict.txt; \
	  if [ $$status -eq 1 ] && grep -q "^equivalence of pta.v and pta.v with changed_gate_synth.sh: exit 1, NOT-EQUIVALENT" $(EQUIV_REL14)-bad/verdict.txt; then \
	    echo "PASS changed_gate_synth: caught, the changed netlist is not equal to release 1.4's"; \
	  else \
	    echo "FAIL changed_gate_synth: not caught, the proof did not end as not equal (exit $$status)"; exit 1; \
	  fi

# The same proof on a netlist with one gate changed must end as not equal,
# not as no answer. Only eqcheck's own exit 1 with its NOT-EQUIVALENT verdict
# counts, because tools/eqcheck.sh also exits 1 when a step before the proof
# fails. EQUIV_BAD_CASE=tests/cases/equiv/not_caught_syntax_error.sh leaves a
# netlist that cannot be read, which must be reported as not caught.
EQUIV_BAD_CASE ?= tests/cases/equiv/changed_gate.sh

equiv-bad: $(EQUIV_BUILD)/stages.done $(STAMPS)/global_place.done
	@$(EQUIV_CHECK) $(EQUIV_DB) $(EQUIV_BUILD) $(EQUIV_BAD_CASE) > $(EQUIV_BUILD)/bad.txt 2>&1; \
	  status=$$?; cat $(EQUIV_BUILD)/bad.txt; \
	  name=$(basename $(notdir $(EQUIV_BAD_CASE))); \
	  if [ $$status -eq 1 ] && grep -q "^equivalence of .* with $$name.sh: exit 1, NOT-EQUIVALENT" $(EQUIV_BUILD)/bad.txt; then \
	    echo "PASS $$name: caught, equivalence ended as not equal"; \
	  else \
	    echo "FAIL $$name: not caught, the proof did not end as not equal (exit $$status: $$(grep -m1 '^equivalence of\|FAIL (' $(EQUIV_BUILD)/bad.txt | cut -c1-160))"; \
	    exit 1; \
	  fi

# The netlist that cannot be read must be reported as not caught
.PHONY: equiv-bad-not-caught
equiv-bad-not-caught: $(EQUIV_BUILD)/stages.done $(STAMPS)/global_place.done
	@$(MAKE) --no-print-directory equiv-bad -o $(EQUIV_BUILD)/stages.done -o $(STAMPS)/global_place.done \
	  EQUIV_BAD_CASE=tests/cases/equiv/not_caught_syntax_error.sh > $(EQUIV_BUILD)/not_caught.txt 2>&1; \
	  status=$$?; grep '^FAIL not_caught_' $(EQUIV_BUILD)/not_caught.txt | cut -c1-220; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL not_caught_syntax_error: not caught, ' $(EQUIV_BUILD)/not_caught.txt; then \
	    echo "equiv-bad: the unreadable netlist was reported as not caught, as it must"; \
	  else echo "equiv-bad: the unreadable netlist was not reported as not caught (exit $$status)"; exit 1; fi

# RELEASE 1.1 PATCH
# The patched layout against the new RTL in two proofs (tools/eco_equiv.sh),
# and the same with one gate of the patched netlist changed, which must end
# as not equal (exit 1).
ECO_EQUIV       = $(CURDIR)/build/equiv-eco
ECO_EQUIV_CHECK = EQUIV_LAYOUT="$(LAYOUT_RUN)" EQUIV_SYNTH="$(SYNTH_EXE)" EQUIV_THREADS=$(FLOW_THREADS) \
  EQUIV_LIBS="$(strip $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS))" EQUIV_SOURCES="$(RTL_SOURCES)" \
  tools/eco_equiv.sh

.PHONY: eco-equiv eco-equiv-bad
eco-equiv: $(EQUIV_BUILD)/stages.done $(STAMPS)/eco_gds.done
	rm -rf $(ECO_EQUIV)
	mkdir -p $(ECO_EQUIV)/in
	cp -r $(EQUIV_BUILD)/in/stages $(ECO_EQUIV)/in/
	@$(ECO_EQUIV_CHECK) $(ECO_RESULTS)/6_final.odb $(FLOW_BUILD)/synth/pta.v $(ECO_EQUIV)

eco-equiv-bad: $(EQUIV_BUILD)/stages.done $(STAMPS)/eco_gds.done
	rm -rf $(ECO_EQUIV)-bad
	mkdir -p $(ECO_EQUIV)-bad/in
	cp -r $(EQUIV_BUILD)/in/stages $(ECO_EQUIV)-bad/in/
	@$(ECO_EQUIV_CHECK) $(ECO_RESULTS)/6_final.odb $(FLOW_BUILD)/synth/pta.v $(ECO_EQUIV)-bad \
	  tests/cases/equiv/changed_gate.sh | tee $(ECO_EQUIV)-bad/verdicts.txt; \
	  if grep -q '^patched: exit 1,' $(ECO_EQUIV)-bad/verdicts.txt; then \
	    echo "the patch's equivalence failed on the changed gate, as it must"; \
	  else echo "the patch's equivalence did not end as not equal on the changed gate"; exit 1; fi
