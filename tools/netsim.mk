# NETLIST SIMULATIONS
# Included by the top Makefile. Runs Poppy on a netlist of the flow, chosen
# by NETSIM_STAGE: synth, global_place, place or route. The stitched stages
# are written from their database by laypnr. route is the final layout
# (FINAL_RESULTS), with the chain file of the database that it came from.
# PART=derivative runs them on the derivative's netlists, in its own folder.

NETSIM_STAGE ?= place
NETSIM_ROOT  = $(patsubst $(CURDIR)/%,%,$(PART_BUILD))/netsim
NETSIM_DIR   ?= $(NETSIM_ROOT)/$(NETSIM_STAGE)
NETSIM_SEED  ?= 1
NETSIM_PERIOD_PS ?= $(PTA_PERIOD_PS)
NETSIM       = FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(FLOW_BUILD) NETSIM_SEED=$(NETSIM_SEED) NETSIM_PART=$(PART) \
  NETSIM_PERIOD_PS=$(NETSIM_PERIOD_PS) NETSIM_FINAL=$(FINAL_RESULTS) NETSIM_FINAL_CHAINS=$(FINAL_CHAINS) \
  tools/netsim.sh

.PHONY: netsim netsim-netlist netsim-scan netsim-reset netsim-rate netsim-negative netsim-rate-sdf \
        netsim-rate-sdf-all netsim-rate-sdf-grades netsim-rate-sdf-negative

netsim-netlist:
	@$(NETSIM) netlist $(NETSIM_STAGE) $(NETSIM_DIR)

netsim-scan: netsim-netlist
	@$(NETSIM) scan $(NETSIM_DIR)/scan $(NETSIM_DIR)/netlist.v $(NETSIM_DIR)/scan_chains.txt

netsim-reset: netsim-netlist
	@$(NETSIM) reset $(NETSIM_DIR)/reset $(NETSIM_DIR)/netlist.v

netsim-rate: netsim-netlist
	@$(NETSIM) rate $(NETSIM_DIR)/rate $(NETSIM_DIR)/netlist.v

# All three checks run, and the target fails if any of them failed
netsim: netsim-netlist
	@status=0; \
	$(NETSIM) scan $(NETSIM_DIR)/scan $(NETSIM_DIR)/netlist.v $(NETSIM_DIR)/scan_chains.txt || status=1; \
	$(NETSIM) reset $(NETSIM_DIR)/reset $(NETSIM_DIR)/netlist.v || status=1; \
	$(NETSIM) rate $(NETSIM_DIR)/rate $(NETSIM_DIR)/netlist.v || status=1; \
	exit $$status

# Each check must fail on its broken netlists in tests/cases/netsim. A case
# named not_caught_* must be reported as not caught, so it runs only when
# named in NETSIM_CASES.
NETSIM_CASES ?= $(filter-out tests/cases/netsim/not_caught_%,$(wildcard tests/cases/netsim/*.edit))

netsim-negative: netsim-netlist
	@$(NETSIM) negative $(NETSIM_DIR) $(NETSIM_CASES)

# Rate switch on the routed netlist with SDF delays of NETSIM_CORNER (SS or
# FF), with clk_g4 and clk_pcie at NETSIM_PERIOD_PS and clk_g3 at twice it.
# The timed netlist of a corner is kept in its own folder and shared by the
# seeds and periods, and each run has a folder of its own under its period.
# netsim-rate-sdf-all runs both corners with seeds 1, 2 and 3, and
# netsim-rate-sdf-grades does so at the period of each speed grade. The
# negative target runs it with the rate mux broken (NETSIM_SDF_CASE) and must
# see the bench run to its end at the period and fail on a short core clock
# phase.
NETSIM_CORNER    ?= SS
NETSIM_GRADES_PS ?= 909.1 1000
NETSIM_SDF_ROOT  ?= $(NETSIM_ROOT)/sdf_rate
NETSIM_TIMED     = $(NETSIM_SDF_ROOT)/$(NETSIM_CORNER)
NETSIM_SDF_DIR   ?= $(NETSIM_SDF_ROOT)/$(NETSIM_PERIOD_PS)ps/$(NETSIM_CORNER)_seed$(NETSIM_SEED)
NETSIM_TIMED_RUN = NETSIM_CORNER=$(NETSIM_CORNER) $(NETSIM)
NETSIM_SDF_CASE ?= tests/cases/netsim/mux_glitch.edit

netsim-rate-sdf:
	@$(NETSIM_TIMED_RUN) timed $(NETSIM_TIMED)
	@$(NETSIM_TIMED_RUN) rate-sdf $(NETSIM_SDF_DIR) $(NETSIM_TIMED)

netsim-rate-sdf-all:
	@NETSIM_PERIODS="$(NETSIM_PERIOD_PS)" $(NETSIM) rate-sdf-all $(NETSIM_SDF_ROOT)

netsim-rate-sdf-grades:
	@NETSIM_PERIODS="$(NETSIM_GRADES_PS)" $(NETSIM) rate-sdf-all $(NETSIM_SDF_ROOT)

netsim-rate-sdf-negative:
	@$(NETSIM_TIMED_RUN) timed $(NETSIM_TIMED)
	@name=$(basename $(notdir $(NETSIM_SDF_CASE))); run=$(NETSIM_SDF_ROOT)/$(NETSIM_PERIOD_PS)ps/$(NETSIM_CORNER)_$$name; \
	mkdir -p $$run; \
	if $(NETSIM_TIMED_RUN) rate-sdf $$run $(NETSIM_TIMED) $(NETSIM_SDF_CASE) > $$run.log 2>&1; then \
	  echo "FAIL $$name: not caught, the timed rate switch check passed a broken rate mux"; exit 1; \
	fi; \
	status="$$(tr '\n' ' ' < $$run/sim.status 2>/dev/null)"; \
	grep -E '^clocks:|^clk_core (high|low) for 0\.[0-3]|^NETSIM PULSE|^FAIL' $$run.log | head -4; \
	case "$$status" in \
	  refused*) echo "FAIL $$name: not caught, the bench did not build: $$(grep -m1 ': error: ' $$run/sim.log)"; exit 1;; \
	  "ran "*" finish "*|"ran "*" fatal "*) ;; \
	  *) echo "FAIL $$name: not caught, the bench did not run to its end (status '$$status')"; exit 1;; \
	esac; \
	grep -q '^clocks: clk_g4 and clk_pcie $(NETSIM_PERIOD_PS) ps,' $$run.log \
	  || { echo "FAIL $$name: not caught, the bench did not run at $(NETSIM_PERIOD_PS) ps"; exit 1; }; \
	grep -q '^NETSIM PULSE FAIL' $$run/sim.log \
	  || { echo "FAIL $$name: not caught, the pulse check of the bench did not fail"; exit 1; }; \
	grep -Eq '^clk_core (high|low) for 0\.[0-3]' $$run/sim.log \
	  || { echo "FAIL $$name: not caught, no short core clock phase reported"; exit 1; }; \
	echo "NETSIM RATE SDF NEGATIVE PASS"
