# TESTBENCH SIMULATION
# Included by the top Makefile or run as make -f tools/sim.mk. Builds the
# top-level testbench in Verilator the way the sign-off runs it, and in Poppy
# for four-state runs. make -f tools/sim.mk tb-run TESTS="apb errors" runs a
# subset.

FLOW_HOME ?= /opt/orfs/flow

# PART picks the RTL of the released part (default) or of the derivative,
# whose replay buffer is built with PTA_REPLAY_2X128 in two 256x128 SRAMs.
# The top Makefile exports it as PTA_PART.
PART ?= $(or $(PTA_PART),default)
ifeq ($(PART),default)
TB_BUILD     ?= build/tb
TB_RTL_FILES  = rtl/files.f
TB_DEFINES    =
TB_MODELS     = models/fakeram_256x64.v models/fakeregfile_128x64.v
else ifeq ($(PART),derivative)
TB_BUILD     ?= build/derivative/tb
TB_RTL_FILES  = rtl/files_derivative.f
TB_DEFINES    = +define+PTA_REPLAY_2X128
TB_MODELS     = models/fakeram_256x128.v models/fakeregfile_128x64.v
else
$(error PART is default or derivative, not '$(PART)')
endif
export PTA_PART = $(PART)

TESTS ?= workload phase_250 phase_700 gen3 nak_latency errors replay rate_switch resets apb \
         backpressure resync test_mode

.PHONY: tb-build tb-run tb-poppy tb-negative

tb-build:
	tools/tb_build.sh $(TB_BUILD)

# One log per test. A test passes when it prints BENCH PASS.
tb-run: tb-build
	@status=0; for t in $(TESTS); do \
	  case $$t in phase_*) a="+test=phase +phase_ps=$${t#phase_}";; *) a="+test=$$t";; esac; \
	  $(TB_BUILD)/obj/pta_tb $$a +period_ns=1.0 > $(TB_BUILD)/$$t.log 2>&1; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_BUILD)/$$t.log | tail -1); \
	  printf "%-13s %-11s %s\n" $$t "$${verdict:-CRASH}" "$$(grep -h '^FIGURE' $(TB_BUILD)/$$t.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Four-state run of one test: make -f tools/sim.mk tb-poppy TEST=errors SEED=2
TEST ?= apb
SEED ?= 1
tb-poppy:
	@mkdir -p $(TB_BUILD)/poppy
	{ for f in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do echo "-v $$f"; done; \
	  for d in $(TB_DEFINES); do echo $$d; done; \
	  for m in $(TB_MODELS); do echo $$m; done; cat $(TB_RTL_FILES) tb/files.f; } \
	  > $(TB_BUILD)/poppy/files.f
	poppy sim -f $(TB_BUILD)/poppy/files.f --timescale 1ns/1ps --top pta_tb --seed $(SEED) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=1.0

# The bench must fail on each deliberately wrong case in tests/cases/bench
tb-negative:
	tools/bench_negative.sh $(TB_BUILD)/negative

# ASSERTIONS
# Every test in TESTS runs in Poppy with the RTL's assertions compiled in,
# ASSERT_JOBS at a time, one thread each. ASSERT_SOURCE is the tree whose
# rtl/, models/ and tb/ are built, so that a patched copy can be run.
ASSERT_DIR    ?= $(TB_BUILD)/assert
ASSERT_SOURCE ?= .
ASSERT_JOBS   ?= 4
ASSERT_LIMIT  ?= 900

.PHONY: tb-assert tb-assert-runs tb-assert-negative

# A run passes when the simulator exits 0, no assertion fired and the bench
# printed BENCH PASS. A run that was not built (BUILD), was killed at the time
# limit (TIMEOUT) or did not end at the bench's $finish (CRASH) counts as
# failed.
tb-assert:
	@rm -rf $(ASSERT_DIR)
	@mkdir -p $(ASSERT_DIR)
	@{ for f in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; do echo "-v $$f"; done; \
	  for d in $(TB_DEFINES); do echo $$d; done; \
	  for m in $(TB_MODELS); do echo $(ASSERT_SOURCE)/$$m; done; \
	  sed 's|^|$(ASSERT_SOURCE)/|' $(ASSERT_SOURCE)/$(TB_RTL_FILES) $(ASSERT_SOURCE)/tb/files.f; } > $(ASSERT_DIR)/files.f
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f tools/sim.mk -j $(ASSERT_JOBS) -k tb-assert-runs \
	  ASSERT_DIR=$(ASSERT_DIR) TB_BUILD=$(TB_BUILD) SEED=$(SEED) ASSERT_LIMIT=$(ASSERT_LIMIT) \
	  TESTS="$(TESTS)" > $(ASSERT_DIR)/make.log 2>&1; \
	passed=0; total=0; \
	for t in $(TESTS); do \
	  total=$$((total + 1)); log=$(ASSERT_DIR)/$$t.log; \
	  if [ ! -f $$log ]; then printf "%-13s NOT RUN\n" $$t; continue; fi; \
	  status=$$(sed -n 's/^RUN EXIT //p' $$log); \
	  ended=$$(sed -n 's/^RUN STATUS //p' $$log); \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | cut -c7-); \
	  fired=$$(grep -c 'assertion failed' $$log); \
	  first=$$(grep -m1 -A1 'assertion failed' $$log | sed -n 's/.*Scope: //p'); \
	  if [ "$$status" = 124 ]; then verdict=TIMEOUT; \
	  elif [ "$${ended%% *}" = refused ]; then verdict=BUILD; \
	  elif ! echo "$$ended" | grep -Eq '^ran [0-9]+ (finish|fatal) '; then verdict=CRASH; \
	  elif [ $$fired -gt 0 ]; then verdict=ASSERT; \
	  elif [ "$$bench" != PASS ] || [ "$$status" != 0 ]; then verdict=FAIL; \
	  else verdict=PASS; passed=$$((passed + 1)); fi; \
	  printf "%-13s %-7s bench %-5s exit %-3s %4s s  %5d fired %s\n" $$t $$verdict "$${bench:-none}" \
	    "$${status:-?}" "$$(sed -n 's/^RUN SECONDS //p' $$log)" $$fired "$$first"; \
	done; \
	elapsed=$$(( $$(date +%s) - start )); \
	if [ $$total -gt 0 ] && [ $$passed -eq $$total ]; then \
	  echo "ASSERTIONS PASS $$passed of $$total runs in $$elapsed s"; \
	else \
	  echo "ASSERTIONS FAIL $$passed of $$total runs passed in $$elapsed s"; exit 1; \
	fi

tb-assert-runs: $(addprefix $(ASSERT_DIR)/,$(addsuffix .log,$(TESTS)))

# The exit code, the simulator's status (built or refused, and how the run
# ended) and the time go at the end of the log, which is written under
# another name and moved only when the run has ended.
$(ASSERT_DIR)/%.log:
	@case $* in phase_*) args="+test=phase +phase_ps=$(patsubst phase_%,%,$*)";; *) args="+test=$*";; esac; \
	start=$$(date +%s); status=0; \
	timeout $(ASSERT_LIMIT) poppy sim -f $(ASSERT_DIR)/files.f --timescale 1ns/1ps --top pta_tb --seed $(SEED) \
	  --threads 1 --build-threads 1 --status $@.status --status-ended $$args +seed=$(SEED) +period_ns=1.0 \
	  > $@.part 2>&1 || status=$$?; \
	echo "RUN EXIT $$status" >> $@.part; \
	echo "RUN STATUS $$(tr '\n' ' ' < $@.status 2>/dev/null)" >> $@.part; \
	echo "RUN SECONDS $$(( $$(date +%s) - start ))" >> $@.part; \
	mv $@.part $@; \
	[ $$status -eq 0 ]

# Each patch in tests/cases/assertions breaks the design so that the
# assertion on its "expect:" line must fire. It is applied to a copy of the
# sources, and every test runs on that copy. A run catches the case only when
# it was built, ended at the bench's $finish or $fatal with exit 1, and the
# expected assertion fired in it. A case named not_caught_* must be reported
# as not caught, so it runs only when named in ASSERT_CASES.
ASSERT_CASES ?= $(filter-out tests/cases/assertions/not_caught_%,$(wildcard tests/cases/assertions/*.patch))

tb-assert-negative:
	@[ -n "$(ASSERT_CASES)" ] || { echo "FAIL: no cases in tests/cases/assertions"; exit 1; }
	@status=0; root=$$(pwd); \
	for case in $(ASSERT_CASES); do \
	  name=$$(basename $$case .patch); \
	  dir=$(ASSERT_DIR)_negative/$$name; \
	  expect=$$(sed -n 's/^expect: //p' $$case | head -1); \
	  rm -rf $$dir; mkdir -p $$dir/source; \
	  cp -r rtl models tb $$dir/source/; \
	  if [ -z "$$expect" ] || ! (cd $$dir/source && patch -p1 -s < $$root/$$case); then \
	    echo "FAIL $$name: not caught, patch not applied or no expect line"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory -f tools/sim.mk tb-assert ASSERT_SOURCE=$$dir/source \
	    ASSERT_DIR=$$dir/runs TB_BUILD=$(TB_BUILD) SEED=$(SEED) TESTS="$(TESTS)" > $$dir/verdict.log 2>&1; \
	  caught=0; built=0; total=0; \
	  for t in $(TESTS); do \
	    total=$$((total + 1)); log=$$dir/runs/$$t.log; \
	    [ -f $$log ] || continue; \
	    ended=$$(sed -n 's/^RUN STATUS //p' $$log); \
	    [ "$${ended%% *}" = ran ] && built=$$((built + 1)); \
	    echo "$$ended" | grep -Eq '^ran [1-9][0-9]* (finish|fatal) ' || continue; \
	    grep -qx 'RUN EXIT 1' $$log || continue; \
	    grep -Eq "Scope: .*[.]$$expect$$" $$log && caught=$$((caught + 1)); \
	  done; \
	  if [ $$caught -gt 0 ]; then \
	    echo "PASS $$name: caught, $$expect fired in $$caught of $$total runs"; \
	  elif [ $$built -eq 0 ]; then \
	    first=$$(grep -h -m1 ': error: ' $$dir/runs/*.log 2>/dev/null | head -1); \
	    echo "FAIL $$name: not caught, the bench did not build in any of $$total runs: $${first:-no compiler message}"; \
	    status=1; \
	  else \
	    echo "FAIL $$name: not caught, $$expect did not fire in a run that ended on its own ($$built of $$total built)"; \
	    status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] || { echo "ASSERTIONS NEGATIVE FAIL: a broken design was not caught by its assertion"; exit 1; }; \
	echo "ASSERTIONS NEGATIVE PASS"
