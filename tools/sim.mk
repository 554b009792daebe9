# TESTBENCH SIMULATION
# Included by the top Makefile or run as make -f tools/sim.mk. Builds the
# top-level testbench in Verilator the way the sign-off runs it, and in Poppy
# for four-state runs. make -f tools/sim.mk tb-run TESTS="apb errors" runs a
# subset.

FLOW_HOME ?= /opt/orfs/flow
TB_BUILD  ?= build/tb

TESTS ?= workload phase_250 phase_700 gen3 nak_latency errors replay rate_switch resets apb \
         backpressure resync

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
	  echo models/fakeram_256x64.v; echo models/fakeregfile_128x64.v; cat rtl/files.f tb/files.f; } \
	  > $(TB_BUILD)/poppy/files.f
	poppy sim -f $(TB_BUILD)/poppy/files.f --timescale 1ns/1ps --top pta_tb --seed $(SEED) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=1.0

# The bench must fail on each deliberately wrong case in tests/cases/bench
tb-negative:
	tools/bench_negative.sh $(TB_BUILD)/negative
