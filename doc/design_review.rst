Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more by a second reading of the plan. Every
finding that could be shown with a concrete case is listed here with its fix and
the test or run that covers it. Rows R1 to R11 come from the first review,
S1 to S4 from the second, and I1 to I9 from a reading of the signed-off block
before its release, which looked at what it needs as a hand-off. The last column names the testbench run (by its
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
