Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more by a second reading of the plan. Every
finding that could be shown with a concrete case is listed here with its fix and
the test or run that covers it. Rows R1 to R11 come from the first review,
S1 to S4 from the second, I1 to I9 from a reading of the signed-off block
before its release, which looked at what it needs as a hand-off, and E1 to
E11 from the release 1.1 change: E1 to E10 from a reviewer who had the
requirements, the changed specification and the patch plan before the RTL
was changed, E11 from the patch's own checks. P1 to P4 come from a reviewer
of release 1.2's clock gating, who had the requirements and the plan's Power
section, read the gated RTL and a trial layout, and worked the mode changes
through them. D1 to D4 come from a reviewer of release 1.3's floorplan, who
had the requirements and the specification's floorplan sections with release
1.2's routed layout and reports, before the first layout in the new outline.
G1 to G5 come from a review of release 1.3's routed layout and run records,
taken up with the faster speed grade in release 1.4. V1 to V5 come from a
reviewer of the derivative part, who had the requirements and the changed
specification (section Derivative part) before its RTL landed, and H1 to H3
from a review of release 1.4, taken up in release 1.5. K1 to K5 are faults of
release 1.5's RTL, each shown with a failing case, and K6 a hazard that the
mend of K2 opened, found by its unit tests; all six are mended in release 1.6.
The last column names the testbench run (by its
plusargs), the assertion or the flow run, and says whether it has run and
passed. The bench runs are those of the release run (``make release`` at
94c3a59, run record Release 1.0), where every bench run passes on the RTL and
on both netlists. Rows that name an earlier layout give the run that first
showed the figure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - With a three-beat delay line the header left before the flit's sequence
       number (beat 7) existed, so the first flit after reset or a jump was
       numbered wrongly, and a valid gap or ``rst_pcie_n`` mid-flit left a short
       packet on ``tp_tx``.
     - The framer stores a whole flit (eight-beat delay line) before its header
       leaves, so the header carries the real number and the real CRC verdict.
     - ``+test=errors`` (jump 17 to 600, valid gaps) and ``+test=resets``
       (``rst_pcie_n`` at each beat); the scoreboard checks each header against
       the flit's bytes and rejects a short packet. Both passed in
       the release run.
   * - R2
     - high
     - The crossing FIFO loaded its write slot every cycle. When full, that slot
       is the oldest unread entry, so a read-side pause of 3 or more cycles lost
       one beat and repeated another.
     - The slot is loaded only while the FIFO is not full, from a per-slice copy
       of that status.
     - ``+test=backpressure`` (``tp_tx_credit`` at 0 and ``pcie_tx_ready`` low
       for 20 cycles); assertion in pta_cdc_fifo that an unread slot is never
       loaded. The test passed in the release run. The assertion held in the
       FIFO unit test (``make unit`` at 47da46e, 32 of 32 runs pass) and, since
       row I3, in every bench test of the CI step ``assertions``, which
       sign-off's own bench build leaves out.
   * - R3
     - high
     - New beats were written to the single-port replay SRAMs at the ``tp_tx``
       stage while replay reads happened two cycles earlier, so a NAK during
       beats 5 to 7 of a new packet made a read and a write collide.
     - New-beat writes and replay reads share one SRAM access stage two cycles
       before ``tp_tx``.
     - ``+test=replay`` (NAK and timer expiry at each beat of a new packet);
       assertion in pta_sram_256x64 that no cycle reads and writes. The test
       passed in the release run. The assertion is checked in the wrappers and
       transmit unit tests (``make unit`` at 47da46e, passed) and, since row
       I3, in every bench test of the CI step ``assertions``.
   * - R4
     - medium
     - The egress FIFO's writer read the hold register file one or two cycles
       before the FIFO write, so DEPTH 6 gave 9.3 to 10.7 cycles per flit.
       DEPTH 5 fails both FIFOs at the worst phase.
     - A registered prefetch stage that counts beats in flight decouples the
       writer. DEPTH 5 is ruled out, and the workload decides between 6 and 7.
     - ``+test=workload`` and the two phase-offset workload runs, each at most
       8.0 cycles per flit both ways. All three passed in the whole sign-off
       run, at 8.0 cycles per flit each way.
   * - R5
     - medium
     - Only the Gen4 throughput had a goal, so a Gen3 result of 10 cycles per
       flit would have passed.
     - Goals on the Gen3 figures, at most 8.0.
     - ``+test=gen3``; the sign-off goals check both figures. The run passed
       in the release run at 8.0 cycles per flit each way, and the
       goals check passed all five goals.
   * - R6
     - high
     - Credits kept arriving while the crossbar's clock and ours changed at
       different times, so pulses were counted twice or missed, and 40 switches
       lost more credits than the hold buffer holds.
     - The adapter takes inputs for a fixed window after it stops its own
       strobes and ignores them after that until the new rate shows on
       ``tp_rate_gen4``. The crossbar contract bounds when it stops and when it
       changes clock. S2 tightened the window.
     - ``+test=rate_switch`` (40 switches each way, the crossbar model changing
       clock at a random point of its window, credits counted after each
       switch). Passed in the release run, and
       on the routed netlist at 031c0ce (``make netsim``, 80 switches,
       no flit lost, repeated or reordered), and on the routed netlist with
       slow-corner delays (``make netsim-rate-sdf``, same result).
   * - R7
     - high
     - ``rst_core_n`` alone lost the receive sequence and the replay contents
       while the far end was not reset, so the link stalled for ever.
     - A core reset is a link restart. The first flit after it starts a resync,
       the receiver takes its number from the first flit with a good HEC, and
       the crossbar's credit state is reset with ``rst_core_n``.
     - ``+test=resets`` (``rst_core_n`` at many points against a far end that
       is not reset). Passed in the release run.
   * - R8
     - high
     - A reset of one side flushed the egress FIFO mid-flit, so the switch port
       saw beats without ``sof`` or a cut flit followed by a new ``sof``.
     - After a core-side reset the PCIe side completes a cut flit with zero
       beats, which fail the CRC. After ``rst_pcie_n`` delivery restarts at a
       flit boundary.
     - ``+test=resets`` (each reset alone at each beat of an outgoing flit).
       Passed in the release run.
   * - R9
     - high
     - Case analysis that held the live ICG enable at 1 left every core
       register and macro clock pin unclocked in OpenSTA.
     - Case analysis sets only the idle side's enable to 0.
     - check_setup in the flow in each functional mode, and the sign-off early
       run on the placed design. Both passed in the first CI run (flow and
       signoff-early steps), and every register clock pin had its clock in
       each mode in the constrained check of the release run.
   * - R10
     - medium
     - Port buffer, ICG, OR and a separate test mux ahead of the tree cost about
       195 ps in RVT at SS, so insertion landed at 390 to 455 ps against 380.
     - scan_clk enters through a third ICG into an OR3, replacing the test mux.
       Root cells are large and low threshold, with a budget of 100 ps to the
       trunk and 280 ps for trunk and tree.
     - The project's insertion and skew script on the first clock tree, at SS
       in both functional modes. Passed after the tree in the first CI run
       (core 265.0 and 263.7 ps) and on the routed database at 031c0ce (core
       242.5 and 243.3 ps, skew 27.3 ps, ``make physical-targets``).
   * - R11
     - medium
     - The limits allow 100,000 cells, so synthesis could reach 150,000, and
       name no crossing for ``rate_sel``.
     - No change to the limits. The planned size is held by the first-synthesis
       count and the DEPTH choice, and every asynchronous input is listed in the
       project's sign-off configuration.
     - The first-synthesis cell count in the run table, and the crossings check
       of every sign-off run. The first synthesis had 41,660 cells and the
       current one 38,771. In the release run, every crossing,
       ``rate_sel`` included, has its entry and the crossings check passes.
   * - S1
     - high
     - A resync flag carried by a flit is lost with that flit. Flits 95 to 100
       then look like duplicates, are ACKed and freed, and six flits are lost
       without a NAK. Clearing the flag on replay makes a lost first copy
       unrecoverable instead.
     - The resync is a handshake: with the replay buffer empty, a one-beat
       resync request carries the new number and repeats until the far end
       echoes it, ACKs and NAKs are ignored meanwhile, and flits carry no flag.
     - ``+test=resync`` (request with a corrupted HEC, ACKs lost across a
       resync); the link model of the protocol model check. The test passed
       in the release run, and the model passes
       (specification, Protocol model check).
   * - S2
     - high
     - The adapter kept sending the packet in progress and its credits for about
       ten cycles after ``rate_sel`` changed, while the contract allowed the
       crossbar to change its clock at cycle 5.
     - The crossbar changes its clock between 32 and 60 cycles after
       ``rate_sel``. The adapter's strobes stop by cycle 13, it ignores inputs
       from cycle 27 and switches after cycle 64.
     - ``+test=rate_switch`` with the crossbar's change drawn over its whole
       window. Passed in the release run.
   * - S3
     - high
     - Per-slice copies of the FIFO full status taken from duplicated
       synchronizer flops can disagree after metastability, so one slice misses
       a load and a beat keeps stale bits.
     - One synchronizer per pointer bit. All slice copies and ready are
       registered from one common next-state signal after the second flop.
       DEPTH 7 covers the added cycle.
     - Unit test of pta_cdc_fifo at equal clocks and every phase, and the
       workload runs at three phases. The unit test passed at DEPTH 7 with
       1.000 beats a cycle at every phase (``make unit`` at 47da46e), and the
       three workload runs passed in the release run.
   * - S4
     - high
     - When the two ends leave reset in different cycles, the first credits
       reach a counter that is still in reset and are lost for good.
     - Each end takes credits at once after its release but sends no beat or
       credit for 32 cycles. The releases must lie within 16 cycles of each
       other.
     - ``+test=resync`` (releases up to 16 cycles apart, credits counted).
       Passed in the release run.
   * - I1
     - medium
     - ``flow/core_size.tcl`` computed die and core from each synthesis, so a
       change of netlist or synthesis setting after RTL freeze moved the
       outline.
     - Die and core stand as frozen figures in the flow settings. The script
       only reports the starting utilization of a netlist on that core.
     - The floorplan check and the physical targets hold die and core to
       207.36 x 103.68 and 205.20 x 101.52 um, and each fails on a die one row
       taller (``make check-floorplan-bad``, ``make physical-targets-bad``).
       The locked limits bound ``die_area_um2``. Passed in the release run.
   * - I2
     - medium
     - Seven mutants survived the sign-off draw, among them the test-mode
       paths, which no run exercised.
     - ``+test=test_mode`` (test_mode high, scan_en low, every domain on
       scan_clk, flits both ways and APB accesses checked), eight new
       checks in existing runs, and three more for survivors of the review
       draws. The remaining survivors are argued equivalent or outside the
       specification (run record Review draws), and the specification now
       requires ``rst_core_n`` to be held for 8 clk_g4 cycles. Bit 15 of the
       EG_SEQ_ERR counter stays a listed survivor, because it needs 32,769
       events.
     - The default draw catches 28 of 30 and 18 of 20, against 26 and 17
       before. Draws 1 to 4 in the run record Review draws.
   * - I3
     - medium
     - Sign-off builds the testbench without assertions, so the FIFO overwrite
       and SRAM read and write assertions (rows R2, R3) never saw the
       top-level traffic.
     - The CI step ``assertions`` runs every bench test in the four-state
       simulator with the assertions compiled in.
     - ``make -f tools/sim.mk tb-assert``: 13 of 13 runs pass with no
       assertion fired. A FIFO that counts full one entry late and a replay
       write that reads its SRAM in the same cycle each fire their assertion
       (``tb-assert-negative``).
   * - I4
     - low
     - The DRC deck ran on 47 of the die's 231 windows and the mutants on one
       draw.
     - Four more draws of windows and mutants on the layout to be released.
     - ``signoff run --only drc,mutants --seed N`` for N = 1 to 4 (run record
       Review draws): no judged marker in 129 of 231 windows over five draws,
       and every mutant draw within its bars.
   * - I5
     - low
     - The rate switch run with delays used the slow corner and one seed.
     - The run takes the corner (SS or FF) and the seed.
     - ``make netsim-rate-sdf-all``: SS and FF with seeds 1 to 3, shortest
       core clock phase 475 ps at SS and 487 ps at FF, 40 switches each way,
       no flit lost, repeated or reordered in any of the six runs.
   * - I6
     - medium
     - No timing model for scan shift, so the router could not time shift
       through both copies, and the committed views were not held to the
       built ones.
     - Liberty for scan_shift at SS and FF. LEF, Liberty and SDC views are
       committed in ``views/`` and held to the built ones by the sign-off's
       rebuilt check.
     - ``make views`` (18 checks) and ``make views-bad`` (a truncated LEF and
       Liberty, a changed clock period and a removed delay line each fail).
       The rebuilt check passed in the release run.
   * - I7
     - high
     - The released block has no spare cells, so it cannot take a
       metal-only ECO.
     - 493 spare cells in 58 groups on a grid over the standard-cell area,
       inputs tied, gates dont_touch (specification, Spare cells).
     - The floorplan check counts them, their mix and ties and bounds their
       spread (16.6 um against 20 um), and fails with every spare piled in a
       corner. The structure, equivalence and RTL checks pass with them.
   * - I8
     - medium
     - The integration notes did not tell the router how to place, feed,
       clock and test two copies.
     - Integration notes completed: orientation, abutment, power feed and the
       drop share left to the chip, clock sources and insertion at SS and FF,
       reset, rate and credit contracts, scan, spares and views.
     - Figures measured on the layout of 04ffd04, the same layout as the
       release run's.
   * - I9
     - low
     - The project's own checks had no planted faults under sign-off.
     - Six ``[[fault]]`` entries: a rate mux that opens one side early (also
       through a whole layout, at release), a cut scan chain, a slow clock
       buffer, a pin off its edge and a truncated Liberty.
     - The faults check of the release run: 6 of 6, each fault making its
       check fail with the text it names.
   * - E1
     - high
     - The plan had TX_HELD read the SRAM stage's body bit, which synthesis
       had removed from release 1.0's netlist, so the patch would need a
       register that only a spare flop could give.
     - TX_HELD reads the access stage's valid and body bits and the SRAM
       stage's valid bit and kind bit 1, which is set exactly on one-beat
       packets. The RTL is written that way.
     - The patch's proofs (``make eco-equiv``) and the sign-off's equiv and
       rtl checks pass on the patched layout. Bench: ``held_waits_for_replay``
       and ``held_without_hold`` fail. The bench cannot see TX_HELD low while
       a flit is in progress, because a packet drains before the next APB
       access reaches the core.
   * - E2
     - high
     - Masking the replay request itself puts two spare gates on the NAK
       path, which had about 100 ps of setup slack at SS.
     - The hold masks ``flit_valid``, the credit test and the replay input of
       the control packet's gate, and leaves the replay request alone
       (specification, Release 1.1 patch plan).
     - Sign-off slack on the patched layout: every mode at SS, TT and FF
       passes, func_g4 at SS +39.1 ps (release 1.0: +67.0 ps), no resize.
       Bench: NAK latency 5 cycles with TX_HOLD at 0, as before.
   * - E3
     - medium
     - The patch plan did not match the netlist: a DFFHQNx1 gives only QN,
       full address decodes would use up the spares near the APB slave, and
       the hold's wires run 40 um or more.
     - The flop stores TX_HOLD and its QN serves as the mask. Word 17 is
       decoded in full from partial decodes that release 1.0 already has.
       The nets were found by simulation (``make eco-points``).
     - ``make eco-equiv``; the sign-off's electrical check (slew and
       capacitance) passes; bench ``control_decode_wide`` (0x444 must end
       with an error) fails.
   * - E4
     - high
     - The change edits the RTL that release 1.0 was built from, so a clean
       build could no longer give release 1.0's database, and the plan named
       no equivalence or frozen check.
     - ``make base`` rebuilds release 1.0 from its commit in its own folder;
       the sign-off gets a ``[frozen]`` table; the patch has its own proofs
       and the own checks run on the patched layout.
     - The rebuilt base gave release 1.0's DEF (same SHA-256 twice) and its
       recorded figures exactly; the frozen check passes on the patch (run
       record Release 1.1 patch).
   * - E5
     - high
     - TX_HELD does not mean that ``tp_tx`` is quiet: control packets answer
       the far adapter's flits, so a crossbar re-route after TX_HELD could
       send an ACK to another adapter.
     - The specification says so, and the integration notes give the
       re-route sequence: hold both adapters, wait for TX_HELD and an empty
       window in both, then re-route.
     - Bench: ``hold_blocks_control`` (ACKs leave within 48 cycles, a NAK and
       an echo are answered under the hold) fails when the hold also stops
       control packets. The re-route sequence itself is not simulated.
   * - E6
     - medium
     - With a resync request picked in the write's cycle, TX_HELD reads 1
       while the request is still on its way to ``tp_tx``.
     - TX_HELD counts flit packets only; the specification says that
       one-beat packets can still be in flight.
     - Bench: twelve holds at eight phases of the packet in each rate, and
       ``hold_ignored_by_resync`` fails when a resync request starts after
       the write's ``apb_pready``.
   * - E7
     - medium
     - The first draft said that timer expiries count in TX_TIMEOUT while a
       resync waits for its echo; the RTL has never counted them.
     - The specification now says they are not counted and make one repeat
       of the request due.
     - Bench ``hold_resync_wait`` (TX_TIMEOUT unchanged over 3.5 timeouts,
       the request first after the release); ``timeout_counted_in_resync``
       fails.
   * - E8
     - medium
     - TX_REPLAY and TX_TIMEOUT under the hold were ambiguous: two NAKs count
       two replay requests but one replay is sent, and the timer rests while
       a replay is kept.
     - TX_REPLAY counts replay requests taken; the timer expires at most once
       during a hold unless a resync waits.
     - Bench: ``timer_stops_under_hold``, ``replay_count_gated`` and
       ``timer_runs_over_kept_replay`` fail.
   * - E9
     - medium
     - ``rst_apb_n`` during a write to CONTROL and ``rst_pcie_n`` under the
       hold had no stated outcome.
     - Rows for both in Where requests meet: the write may or may not take
       effect and must be read back; ``rst_pcie_n`` acts as without the hold.
     - Bench: ``hold_kept_over_core_reset`` fails for the core reset. The
       ``rst_apb_n`` and ``rst_pcie_n`` rows have no hold test of their own.
   * - E10
     - medium
     - A testbench needed more than the draft gave: when the hold takes
       effect, the ACK rule under it, the order after the release.
     - The specification gives the write's cycle and ``apb_pready`` as the
       point after which nothing but control packets starts, the ACK rule and
       the release order.
     - The far end's monitor fails any flit, replay or resync request that
       starts after the write's ``apb_pready``; ``release_new_first`` and
       ``nak_replay_dropped_under_hold`` fail.
   * - E11
     - high
     - The first patch masked the replay request only at the control
       packet's gate. The released netlist also reads two bits of the replay
       count through the OR5 that blocks control packets, and the credit
       test's complement in the next replay count.
     - Both masked at those loads alone (five more spares).
     - Found by a random simulation against the new RTL's netlist and by the
       sign-off's equiv and rtl checks, which failed on
       ``u_tx.replay_left[0..5]`` and pass since.
   * - P1
     - high
     - Synthesis put a gate on every 8 bits (434 gates), and the tree builder
       put a BUFx12f behind each of them, which the plan's cost of a gate
       left out: about 7 uW in every open cycle, 0.5 to 0.7 mW in all, and
       the gates on the egress carry and CRC state, open in 84% of cycles,
       cost more than they saved.
     - Up to 64 bits behind one gate, so that each buffer serves a bank (58
       inferred gates in place of 434).
     - Flow run of the gated RTL with 64-bit gates, and the sign-off power
       run of its layout (run record Release 1.2 power).
   * - P2
     - high
     - Hold repair grew from 3,351 buffers in release 1.1 to 11,779 (about
       +1 mW), mostly on the scan inputs of gated banks, whose clock paths now
       part above the gates, and with the hold margin raised from 10 to 20 ps.
     - The scan stitch orders the flops behind one gate next to each other,
       and the 64-bit gates leave fewer banks. The 20 ps margin stays, since
       sign-off holds hold at +10 ps or better.
     - Hold buffers per layout in run record Release 1.2 power (5,868 in the
       flow run with both fixes).
   * - P3
     - high
     - The gated netlist starts at 47% utilization in the frozen core, below
       the CI floorplan check's 51% floor and the requirement's 52% starting
       utilization.
     - None for the figure: release 1.2 must keep release 1.1's footprint,
       and no logic is added to fill it. The CI check's floor moves to 46%,
       the physical targets hold the figure to at most 53%, and the README
       lists the requirement's 52% as not met by release 1.2's netlist.
     - ``make physical-targets`` and the floorplan check on each layout.
   * - P4
     - low
     - The plan and the wrappers said that the macros' gates stay shut in
       scan shift. Their enables come from access registers on the chains,
       so the macros are clocked in about half the shift cycles.
     - The statements are corrected. Nothing functional depends on it.
     - The scan shift run on the routed netlist counts the rising edges at
       each of the 12 macro clock pins (``make netsim``, with a failing case
       for a cut pin). On release 1.2's netlist, 9 pins open in about 95% of
       the loaded shift cycles and 3 in under half, 22,130 edges in 2,532
       cycles.
   * - D1
     - high
     - The plan expected half of release 1.2's hold buffers without naming a
       measure. With release 1.2's settings, which release 1.3 kept, the
       layout had 7,114 (3,845 at scan inputs, 811 before other cells, 548 at
       flop D pins, 401 at macro inputs) against at most 3,351, and the
       routed utilization estimate rested on that halving.
     - Each class is fixed at its cause (run record Hold buffers), and
       routed utilization is derived again from the layout's own figures.
     - Hold buffers per class on each layout (``make hold-buffers``): 2,357
       on release 1.3's layout. The sign-off's slack check and goals read the
       worst hold at +10.3 ps (record run of release 1.3).
   * - D2
     - high
     - In the new outline register files 2 and 3 had one M5 strap of a net
       across their M4 rails (release 1.2's worst drop came from such
       register files). An IR run of the macros alone at full-traffic power
       read 15.6 mV at ``u_rf_3``, over the 14.0 mV limit, and the plan's
       strap positions named VSS straps as VDD.
     - Each register file stands where its rails span two straps of each
       net (``flow/floorplan.tcl``), and the plan says why.
     - The floorplan check counts the straps across every register file's
       rails, with a failing case (``regfile_moved``), and the sign-off's ir
       check: 1.03% and 1.01% on the workload, 1.16% and 1.14% at full
       traffic on release 1.3's layout.
   * - D3
     - low
     - Of the spares' 13 by 5 grid, 16 points fell under a macro, not 20,
       and 8 groups stood in the macro channels' blockages, where the pins'
       wires run.
     - Points in the channel blockages are skipped as well: 41 groups, 349
       spares.
     - The floorplan check's count (1.09% at placement) and spread (15.2 um).
   * - D4
     - low
     - The plan's centre gap and the area below the band were release
       1.2's or miscounted, and the APB pins at either end of the north edge
       stand over a macro.
     - The figures are corrected, and the plan says that those pins' wires
       cross the band on M5 to M7.
     - Read in the plan only.
   * - G1
     - medium
     - After the tree the flow read the constraints on top of the placed
       ones. A second read of an ``-add_delay`` input delay adds to the
       first, so the APB write data, address and strobe inputs kept their
       shift delay from the ideal edge beside the new one (-270.7 ps of hold
       before repair, 531 hold buffers on 31 endpoints), and test_mode's
       shift delay reached the clock pins through the test muxes, which put
       the scan_clk mean-arrival reference on a macro clock pin. Without the
       old delays the repair padded the FIFO entries instead, because
       ``flow.sdc`` gave the tester's inputs a 0 ps minimum delay where
       sign-off's shift mode takes 30 ps.
     - The tree stage opens a timing mode of its own and reads ``flow.sdc``
       once with the tree built, before the macro gates join it
       (``flow/cts_repair.tcl``); ``flow.sdc`` takes 30 ps on the tester's
       inputs.
     - ``make hold-buffers`` on each routed layout: APB inputs 531 buffers in
       release 1.3, 62 in release 1.4; 2,357 and 1,741 in all (run record
       Release 1.4, G1, with the classes before and after).
   * - G2
     - medium
     - Every layout of release 1.3 went into detailed routing with 5 to 8
       tracks of global-route overflow, in the CRC and FIFO read-mux XOR
       clouds at the M5 strap columns, whose M2 to M5 via stacks at every
       rail take tracks.
     - One site of padding on each side of every cell in the CRC trees'
       fan-in cones, placement density 0.58, and a route stage that stops
       before detailed routing unless the stored global routes have no
       overflow (``tools/grt_overflow.sh``).
     - The overflow check in every layout's route stage; it fails on release
       1.3's global routes with 4 tracks (``make grt-overflow-bad``, in the
       own checks) and passed on release 1.4's with none.
   * - G3
     - medium
     - Core skew rose from 48.5 to 70.3 ps, because the gate of
       ``u_replay/u_sram_2`` hung one level above the nearest leaf and its
       clock arrived 42 ps ahead of its launch registers.
     - Each macro gate is placed on the tree net whose measured arrival,
       with the gate and the pin, comes closest to the mean arrival of the
       macro's registers, in two rounds (``flow/cts_repair.tcl``).
     - The tree stage's table of each gate against its registers (-3.5 to
       +8.2 ps in release 1.4) and ``make physical-targets``: core skew
       25.2 ps.
   * - G4
     - medium
     - The flow repaired hold to exactly the +10 ps that sign-off asks, so
       release 1.3's worst hold (+10.3 ps at FF) rested on the flow's figure
       running below sign-off's.
     - ``flow/grt_report.tcl`` writes the flow's worst endpoints after the
       last repair and ``scripts/flow_signoff_slack.py`` sets them beside
       sign-off's; from that the hold margin is 14 ps and the setup margin
       0.
     - On release 1.4's layout: sign-off hold at FF 4.6 ps worse (a replay
       SRAM address pin) to 1.1 ps better than the flow's on the 20 worst
       endpoints, at most 2.5 ps worse on flops; setup at SS 2.4 to 44.5 ps
       better; sign-off's worst hold +13.4 ps (run record Release 1.4, G4).
   * - G5
     - low
     - ``make equiv-bad`` ran in neither CI nor the own checks, and the gate
       enable check's "no gate found" failure had no case.
     - ``make own-checks`` runs ``make equiv-bad``, and
       ``tests/cases/gate_enable_slack/no_gates.tcl`` removes every clock
       gate from a copy of the database.
     - ``make equiv-bad`` ends NOT-EQUIVALENT, caught, and the no-gate case
       fails with ``FAIL no clock gate in``, both in the own checks of the
       record run (run record Release 1.4).
   * - V1
     - high
     - The specification gave the derivative no floorplan, and the released
       rules cannot place a 16.72 by 84.0 um SRAM: slice 1 puts
       ``u_sram_1`` 121 um west of byte lane 31, the band's foot at
       55.44 um puts its top above the die, and flush with the north edge it
       leaves 10.36 um of core below it.
     - The derivative has its own floorplan script,
       ``flow/floorplan_derivative.tcl``, designed from the data flow and
       chosen from two arrangements judged at placement and global route;
       the floorplan check has a six-macro variant.
     - Run record Derivative floorplan: of three arrangements only the SRAMs
       at the core's edges kept the global routes free of overflow (0, 12
       and 33 tracks). ``make check-floorplan PART=derivative`` passes on
       layout L3 and fails on a copy with ``u_sram_1`` mirrored; both ran.
   * - V2
     - medium
     - The claim that cycle counts and both speed grades stand had no timing
       behind it: each SRAM's read data now crosses half the south edge (up
       to about 56 um more wire) and each ``read_late`` copy selects 128 bits,
       and a register added there would move the NAK-to-replay count from 5
       to 6, which the locked testbench rejects.
     - The specification ties the claim to the derivative's own timing at
       909.1 ps by path class at global placement, and to its sign-off.
     - ``make path-classes PART=derivative``: no macro path within 50 ps of
       failing at global placement in any arrangement; the transport credit
       input failed instead (-76.9 ps), which a placement region closed.
       Sign-off setup on L3 +12.7 ps at 1.1 GHz and +103.6 ps at 1.0 GHz;
       the locked testbench counts 5 cycles from NAK to replay on the
       derivative's RTL and netlists (run record Release 1.5).
   * - V3
     - low
     - The derivative's 8.0 mW a macro was not marked as an estimate, its
       1.1 GHz figure and its power targets were not stated, and the clock
       pin's capacitance was asserted without its source.
     - The specification marks the figure as an estimate from the 4 mW a
       256x64 for the same bits, gives 8.8 mW at 1.1 GHz, takes the pin
       capacitance from the Liberty view, and states the targets (70.7 and
       77.8 mW, 2% a rail).
     - ``make derivative-power`` (the command's power and ir checks, which
       its own configuration cannot run): 66.91 mW at 1.0 GHz, 73.52 mW
       scaled, IR drop 1.03% and 1.01%, 1.16% and 1.13% at full traffic
       (run record Release 1.5).
   * - V4
     - low
     - The specification said a macro is clocked in about half the shift
       cycles, but its gate opens when either of two shifted access flops is
       one, about three quarters of the cycles with random data.
     - The figure is corrected in the specification (Power, Clock gating).
     - No run measures the rate; the figure is derived.
   * - V5
     - low
     - The specification did not say which checks run on the derivative, nor
       where its memory test collar lies.
     - Section Derivative part lists the checks that run on both parts and
       states that the block holds no collar.
     - ``make ci`` (both parts), ``make signoff`` and ``make release``, each
       on both parts (run record Release 1.5).
   * - H1
     - low
     - The README had grown to 1,031 lines, where the requirements ask for a
       short one that opens with the design, one picture and the targets.
     - Each release's history moved into the Release history document, and
       the README keeps the design, the picture, the targets of both parts,
       the make targets, how to build, test and sign off, and what is open.
     - The README has 306 lines (1,031 before); the history is in the
       Release history document.
   * - H2
     - medium
     - Scan capture had never been timed. In a capture cycle every domain
       runs on scan_clk, so the paths between domains become timed paths,
       with no constraint and no protocol behind them.
     - The integration notes state the capture protocol, and the capture
       mode has its own constraints (``constraints/scan_capture.sdc``).
     - ``make capture-timing`` at SS and FF: hold between domains +20.0 ps
       (default) and +20.1 ps (derivative's first layout) at FF, so no flop
       is masked for timing; it fails on a missing database, a clock-less
       SDC and 100 ps of hold margin (run record Scan capture).
   * - H3
     - medium
     - CI took 32 minutes beside a whole sign-off run, and its wait for a
       running sign-off missed that run.
     - The logs showed the wait had seen the record run (460 s), but the
       pattern also held CI for other partial runs, and would have held the
       two parts' early runs for each other, so it now waits only for whole
       runs. CI covers both parts, their flows, early sign-offs and
       equivalence side by side.
     - ``.ci/run`` alone from a clean clone of b9b0973: 12 steps passed in
       22 min 4 s (27 min 29 s beside other work), over the 20-minute aim;
       the two early sign-off runs set its length (run record First CI
       run).
   * - K1
     - high
     - A write cut by ``rst_apb_n`` 0.1 to 2.4 ns after the edge that raised
       the request could land a value that the master never issued (0x0000
       or a mix of old and new bytes in REPLAY_TIMEOUT), or land in another
       register, because the core copied address, data and strobes from the
       ports two to three core cycles later.
     - The APB side holds the access in clk_apb flops that ``rst_apb_n``
       does not clear, loaded at the edge that raises the request, and the
       core copies those. The ports are timed on clk_apb, the copy is
       bounded by one period.
     - APB unit bench, writes cut in 250 ps steps over two core periods in
       Gen4 and Gen3 with three ways of changing the bus; on the old RTL
       72 of the cut writes left a wrong value (run record Release 1.6).
   * - K2
     - medium
     - The asynchronous fall of the core-active flag was data in the
       request, pready, pslverr and prdata flops, so flops that resolved
       differently could give an OKAY with stale data or a second answer.
     - The flag passes a two-flop synchronizer before any answer flop
       takes it.
     - APB unit bench, a core reset 300 and 20 ps before an answer edge,
       with the four answer flops compared against their values without the
       reset; fails on the old RTL.
   * - K3
     - medium
     - ``tp_tx_data`` showed the next beats of a packet for one or two
       cycles with ``tp_tx_valid`` low after ``rst_core_n`` cut it.
     - The output register loads a beat only when one leaves, qualified by
       the registered valid and the reset.
     - Transmit unit bench, zero data in every cycle with valid low and a
       core reset in each beat of new and replayed flits; failing cases
       data_after_core_reset and data_clear_without_reset.
   * - K4
     - medium
     - ``pcie_tx_data`` held a beat for one clk_pcie cycle with
       ``pcie_tx_valid`` low when ``rst_pcie_n`` met a flit's first beat.
     - The port stage qualifies its beat load with the reset.
     - Port unit bench, ``rst_pcie_n`` in the cycle that loads each beat;
       46 to 50 bad cycles on the old RTL, none after the mend.
   * - K5
     - medium
     - An echo that arrived in the cycle in which the repeat of its request
       was picked was dropped, so flit r waited another REPLAY_TIMEOUT.
     - The echo takes priority over the repeat, which still goes out, and an
       assertion holds that a repeat carries the pending number.
     - Transmit unit bench, the echo 0 to 8 cycles ahead of the repeat after
       the timer and at the TX_HOLD release; failing case
       echo_lost_to_repeat.
   * - K6
     - high
     - With the flag of K2 two clk_apb edges late, a request raised in that
       lag before a short core reset reached the core after its release,
       which served the write while the APB side answered with an error.
     - The core serves no request until it has seen the APB side's flag low
       after its reset, through a two-flop synchronizer, and a request needs
       the flag high at two edges in a row.
     - APB unit bench, an access at the second edge after an 8 ns core reset
       and a second 2 ns reset just before the flag rises; the mend without
       either part fails (34 and 6 errors).
