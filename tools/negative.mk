# FAILING-CASE SCRIPTS ON A BROKEN BUILD
# Included by the top Makefile after tools/netsim.mk. Every failing-case
# script runs on its not_caught_* case, whose patch or edit keeps the bench
# from being built. The target passes only when each script reports that
# case as not caught because the bench was not built, and exits non-zero.

NEGATIVE_BAD          ?= $(PART_BUILD)/negative-bad
NOT_CAUGHT_RULE       ?= tests/cases/protocol_rules/not_caught_syntax_error.patch
NOT_CAUGHT_GATING     ?= tests/cases/gating/not_caught_syntax_error.patch
NOT_CAUGHT_BENCH      ?= tests/cases/bench/not_caught_syntax_error.patch
NOT_CAUGHT_ASSERTION  ?= tests/cases/assertions/not_caught_syntax_error.patch
NOT_CAUGHT_NETLIST    ?= tests/cases/netsim/not_caught_undeclared_net.edit

# $(1) name, $(2) command
define not_caught_run
{ $(2); } > $(NEGATIVE_BAD)/$(1).log 2>&1; code=$$?; \
grep '^FAIL not_caught_' $(NEGATIVE_BAD)/$(1).log | cut -c1-220; \
if [ $$code -ne 0 ] && grep -Eq '^FAIL not_caught_[a-z_]+( \([a-z0-9_]+\))?: not caught, .*did not build' \
    $(NEGATIVE_BAD)/$(1).log; then \
  echo "$(1): the broken build was reported as not caught, as it must"; \
else \
  echo "$(1): the broken build was not reported as not caught (exit $$code, log $(NEGATIVE_BAD)/$(1).log)"; \
  status=1; \
fi;
endef

.PHONY: negative-scripts-bad
negative-scripts-bad: netsim-netlist
	@rm -rf $(NEGATIVE_BAD)
	@mkdir -p $(NEGATIVE_BAD)
	@status=0; \
	$(call not_caught_run,rules,UNIT_BUILD=$(NEGATIVE_BAD)/unit tools/rules_negative.sh $(NOT_CAUGHT_RULE)) \
	$(call not_caught_run,gating,UNIT_BUILD=$(NEGATIVE_BAD)/unit tools/gating_negative.sh $(NOT_CAUGHT_GATING)) \
	$(call not_caught_run,bench,NEGATIVE_JOBS=1 tools/bench_negative.sh $(NEGATIVE_BAD)/bench $(NOT_CAUGHT_BENCH)) \
	$(call not_caught_run,assertions,$(MAKE) --no-print-directory -f tools/sim.mk tb-assert-negative \
	  TB_BUILD=$(NEGATIVE_BAD)/tb ASSERT_CASES=$(NOT_CAUGHT_ASSERTION)) \
	$(call not_caught_run,netsim,$(NETSIM) negative $(NETSIM_DIR) $(NOT_CAUGHT_NETLIST)) \
	$(call not_caught_run,netsim_sdf,$(MAKE) --no-print-directory netsim-rate-sdf-negative \
	  NETSIM_SDF_CASE=$(NOT_CAUGHT_NETLIST)) \
	if [ $$status -eq 0 ]; then echo "NEGATIVE SCRIPTS BAD PASS"; else echo "NEGATIVE SCRIPTS BAD FAIL"; fi; \
	exit $$status
