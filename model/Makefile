BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIMEOUT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --counterexample-trace diff
CFLAGS = -O2 -mcx16

.PHONY: all check tool mutant pta_link pta_link_hold pta_replay_pipe

all: check

check: pta_link pta_link_hold pta_replay_pipe

# The link model with both transmit holds is too large with core resets, so
# that run leaves them out.
HOLD_SIZES = s/^  RESETS: 1; /  RESETS: 0; /; s/^  HOLDS: 0; /  HOLDS: 2; /

tool:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(BUILD)

# CLEAN RUNS
# A run passes only when the verifier exits 0 and reports no error, so a
# time-out or a crash fails. The second argument names the run and the third
# changes the model's sizes for it.
define clean_run
	sed '$(3)' $(1).m > $(BUILD)/$(2).m
	$(RUMUR) $(RUMUR_FLAGS) -o $(BUILD)/$(2).c $(BUILD)/$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	timeout $(TIMEOUT) $(BUILD)/$(2) > $(BUILD)/$(2).txt 2>&1 || { tail -40 $(BUILD)/$(2).txt; echo "$(2): FAILED"; exit 1; }
	grep -q "No error found" $(BUILD)/$(2).txt || { echo "$(2): no verdict"; exit 1; }
	grep "states, " $(BUILD)/$(2).txt
	@echo "$(2): PASS"
endef

pta_link: tool
	$(call clean_run,pta_link,pta_link,)

# A sizes change that no longer matches would quietly check the link without
# holds, so the new HOLDS value is looked for first.
pta_link_hold: tool
	sed '$(HOLD_SIZES)' pta_link.m | grep -q '^  HOLDS: 2; ' || { echo "pta_link_hold: sizes not set"; exit 1; }
	$(call clean_run,pta_link,pta_link_hold,$(HOLD_SIZES))

pta_replay_pipe: tool
	$(call clean_run,pta_replay_pipe,pta_replay_pipe,)

# PLANTED FAULTS
# Each fault is switched on through the model's BUG constant and must end
# in the named error. A run that finds nothing, or another error, fails.
# One thread keeps the search order, and so the first error, repeatable.
# The fourth argument is added to the run's name and the fifth changes the
# sizes, as for a clean run.
define planted
	sed 's/^  BUG: 0; /  BUG: $(2); /; $(5)' $(1).m > $(BUILD)/$(1)$(4)_bug$(2).m
	$(RUMUR) --threads 1 --counterexample-trace diff -o $(BUILD)/$(1)$(4)_bug$(2).c $(BUILD)/$(1)$(4)_bug$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1)$(4)_bug$(2) $(BUILD)/$(1)$(4)_bug$(2).c -lpthread
	! timeout $(TIMEOUT) $(BUILD)/$(1)$(4)_bug$(2) > $(BUILD)/$(1)$(4)_bug$(2).txt 2>&1
	grep -q "$(3)" $(BUILD)/$(1)$(4)_bug$(2).txt || { tail -20 $(BUILD)/$(1)$(4)_bug$(2).txt; echo "$(1)$(4) bug $(2): wrong verdict"; exit 1; }
	grep -m1 -A1 "error trace for\|property .* violated" $(BUILD)/$(1)$(4)_bug$(2).txt
	@echo "$(1)$(4) bug $(2): caught, trace in $(BUILD)/$(1)$(4)_bug$(2).txt"
endef

# link faults: 1 an ACK frees one slot too many, 2 the flit follows the
# resync request without waiting for the echo, 3 a replay reads the newest
# slot, 4 no replay timer, 5 the receiver ACKs its expected number, 6 no
# recovery from a NAK outside the window, 7 no wait before the first request
# after a core reset, 8 the NAK lock never expires, 9 the hold also stops
# ACK, NAK and echo; with the hold sizes, fault 4 must still end in a
# deadlock once the holds are released
# pipeline faults: 1 new beats written at the tp_tx stage, 2 credits taken
# per beat at tp_tx, 3 a replay does not skip a slot freed by an ACK, 4 a NAK
# starts the replay in the middle of a new packet, 5 the hold stops a packet
# that has started, 6 the hold does not mask the replay request, 7 the hold
# drops the replay that a NAK started
mutant: tool
	$(call planted,pta_link,1,slot freed before its flit was delivered)
	$(call planted,pta_link,2,slot freed before its flit was delivered)
	$(call planted,pta_link,3,flit lost or repeated without a counted resync)
	$(call planted,pta_link,4,deadlock)
	$(call planted,pta_link,5,acknowledge of a number never sent)
	$(call planted,pta_link,6,liveness property)
	$(call planted,pta_link,7,acknowledge of a number never sent)
	$(call planted,pta_link,8,liveness property)
	$(call planted,pta_link,4,deadlock,_hold,$(HOLD_SIZES))
	$(call planted,pta_link,9,liveness property,_hold,$(HOLD_SIZES))
	$(call planted,pta_replay_pipe,1,SRAM read and write in one cycle)
	$(call planted,pta_replay_pipe,2,beat sent without credit)
	$(call planted,pta_replay_pipe,3,replay of a freed slot)
	$(call planted,pta_replay_pipe,4,replayed beat differs from the original)
	$(call planted,pta_replay_pipe,5,packet cut on tp_tx)
	$(call planted,pta_replay_pipe,6,no flit beat behind TX_HELD)
	$(call planted,pta_replay_pipe,7,new flit ahead of an owed replay)
