# TESTBENCH SIMULATION
# Included by the top Makefile or run as make -f tools/sim.mk. Builds the
# top-level testbench in Verilator the way the sign-off runs it, and in Poppy
# for four-state runs. Run make -f tools/sim.mk tb-run TESTS="apb errors" for a
# subset.

FLOW_HOME  ?= /opt/orfs/flow
TB_BUILD   ?= build/tb
TB_THREADS ?= 2

TB_CELLS  = $(addprefix -v ,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
TB_MACROS = models/fakeram_256x64.v models/fakeregfile_128x64.v
TB_RTL    = $(shell cat rtl/files.f 2>/dev/null)
TB_BENCH  = $(shell cat tb/files.f)

TESTS ?= workload phase_250 phase_700 gen3 nak_latency errors replay rate_switch resets apb \
         backpressure resync

.PHONY: tb-build tb-run tb-poppy tb-negative

$(TB_BUILD)/obj/pta_tb: $(TB_RTL) $(TB_BENCH) $(TB_MACROS) tb/files.f
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pta_tb -Mdir $(TB_BUILD)/obj -o pta_tb \
	  $(TB_CELLS) $(TB_MACROS) $(TB_RTL) $(TB_BENCH) > $(TB_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/verilator.log; exit 1; }

tb-build: $(TB_BUILD)/obj/pta_tb

# One log per test. A test passes when its last line is BENCH PASS.
tb-run: $(TB_BUILD)/obj/pta_tb
	@status=0; for t in $(TESTS); do \
	  case $$t in phase_250) a="+test=phase +phase_ps=250";; phase_700) a="+test=phase +phase_ps=700";; \
	    *) a="+test=$$t";; esac; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/pta_tb $$a +period_ns=1.0 > $(TB_BUILD)/$$t.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E "^BENCH (PASS|FAIL)" $(TB_BUILD)/$$t.log | tail -1); \
	  printf "%-14s %-11s %6.1f s  %s\n" $$t "$${last:-CRASH}" $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE' $(TB_BUILD)/$$t.log | tr '\n' ' ')"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Four-state run of one test, TEST=name
TEST ?= apb
tb-poppy:
	@mkdir -p $(TB_BUILD)/poppy
	printf '%s\n' $(TB_CELLS) $(TB_MACROS) $(TB_RTL) $(TB_BENCH) > $(TB_BUILD)/poppy/files.f
	poppy sim -f $(TB_BUILD)/poppy/files.f --timescale 1ns/1ps --top pta_tb --seed 1 \
	  +test=$(TEST) +period_ns=1.0

# The bench must fail on each deliberately wrong case in tests/cases/bench
tb-negative:
	tools/bench_negative.sh $(TB_BUILD)/negative
