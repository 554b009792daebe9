Review draws of DRC windows and mutants
=======================================

The sign-off command runs the DRC deck on a sample of the die's windows and
draws a sample of mutants. The default draw covers 47 of the 231 windows and
one set of 30 mutants (20 of them in control logic). To see more of both on
the layout to be released, we ran four more draws on the routed layout of
04ffd04 with the testbench of f009df6 (the test-mode run and the checks aimed
at the first survivors), each with its own out folder::

  signoff run signoff/pta.toml --only drc,mutants --seed N -j 3 --out build/signoff/drawN

The four ran side by side and took 25 to 28 minutes each.

DRC
---

Every draw passed the deck with no judged marker. The markers of the rules
that stock blocks also break are listed by the command and not judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New windows
     - Windows covered so far
     - Judged markers
     - Markers of stock rules
   * - default (``build/signoff/layout1``)
     - 47
     - 47
     - 47
     - 0
     - 21,968
   * - seed 1
     - 47
     - 32
     - 79
     - 0
     - 21,910
   * - seed 2
     - 47
     - 23
     - 102
     - 0
     - 21,649
   * - seed 3
     - 47
     - 16
     - 118
     - 0
     - 21,850
   * - seed 4
     - 47
     - 11
     - 129
     - 0
     - 21,697

The five draws together cover 129 of the 231 windows (56% of the die). The
command does not list its windows, so we placed each window GDS of a draw on
the 21 by 11 window grid (9.87 by 9.43 um) by the centre of its clipped
layers, and counted the distinct grid cells. No marker was found, so there was
nothing to fix. The other 102 windows were not run, apart from the V0.M1.AUX.3
rule, which an earlier layout ran over the whole die (run record IR drop, the
V0 marker and the port buffer).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants caught (bar 85%)
     - Control mutants caught (bar 70%)
     - Survivors
   * - default, first sign-off pass (3e1eb2e)
     - 26 of 30
     - 17 of 20
     - seven, listed in the design review (row I2)
   * - default, with the test-mode run
     - 28 of 30
     - 18 of 20
     - test-mode mux of the Gen3 side, ``g4_select_meta`` reset,
       ``fill == 3'd7``, ``nak_new`` in ``nak_seq``
   * - seed 1
     - 28 of 30
     - 19 of 20
     - 14, 16, 106
   * - seed 2
     - 26 of 30 (one set aside)
     - 20 of 20
     - 1, 7, 10, 17
   * - seed 3
     - 29 of 30
     - 18 of 20
     - 26, 99, 107
   * - seed 4
     - 28 of 30 (one set aside)
     - 18 of 20
     - 5, 26, 91, 99

Every draw passes its bars. Survivor numbers are those of each draw's
``mutants/mutants.csv``, and a number names a different mutant in each draw.

Survivors and their tests
~~~~~~~~~~~~~~~~~~~~~~~~~

The seven survivors of the first pass got the test-mode run and eight new
checks in existing runs (design review, row I2). Of those seven,
``credit_add[1]`` and ``lock_timer[8]`` no longer survive. The mutants that
still survive in some draw are listed below with the reason that no port can
show them, or the only case in which one could. Each survivor of the first
pass and of draws 1 and 2 was also run by hand through all bench runs.

- Test-mode muxes of the rate mux (default draw, and seed 1 survivor 16).
  They clock only the rate mux's own synchronizers. With test_mode low the
  mutated gate still passes the functional clock. With test_mode high both
  functional clock gates are held off by ``~test_mode``, and the core clock
  is scan_clk, whatever these flops hold. Their state matters only at the
  moment test_mode falls, and a tester leaves test mode with ``rst_core_n``
  asserted, which resets them. The test-mode run passes with these mutants,
  as it must.
- ``g4_select_meta`` never reset (default draw, seed 2 survivor 10). It
  differs from the design only when ``rst_core_n`` is released within about
  five clk_g4 cycles of its assertion in Gen3. The specification now requires
  the reset to be held for at least 8 clk_g4 cycles, so under the
  specification the mutant is equivalent.
- ``fill == 3'd7`` stuck at 1 in ``last_in_read`` (default draw). Whenever
  the framer's read register holds beat index 7, fill is already 7 for every
  input sequence, so the term is redundant. The RTL's ``in_order_write``
  assertion states the same, and it holds in every bench run.
- ``nak_new`` stuck at 1 in the logic of ``nak_seq`` (default draw).
  ``nak_seq`` is read only while a NAK is due, and then equals the value
  loaded at the NAK, except for one cycle when the NAK is for the first flit
  after a core reset and the next packet follows with no gap. A port shows it
  only if the transmitter picks the NAK in that cycle, which rests on
  internal verdict timing that the specification does not state. We did not
  build a test for it.
- ``head_slice`` reset value inverted (seed 1 survivor 106). The value is seen
  only in the first cycle after the release, when the crossing FIFO publishes
  nothing.
- The write clock of the slice 3 register file inverted (seed 1 survivor 14).
  The write then lands half a cycle early with the same address and data, and
  no read ever meets a write of its own address, because a flit is read only
  after its commit and its slot is written again only after it was
  delivered.
- APB request dropped early (seed 2 survivor 7). The core serves the access
  twice with the same held address, data and strobes, and the interface
  specification leaves both the repeat's effect on a counter clear and the
  access length open.
- Bit 8 of the reset value of ``u_tx.next_number`` (seed 2 survivor 1). The
  register is loaded from the first new flit after every core reset, and the
  value before it only decides whether a stale NAK counts in TX_NAK, which
  the interface specification leaves undefined in that interval.

The survivors of draws 2 to 4 got three more checks, each derived from a port
rule and each with a failing case in ``tests/cases/bench``:

- In the test-mode run every register runs on scan_clk, so no output may move
  in the low half of a scan_clk period. This kills the scan clock inverted at
  the scan clock gate (seed 2 survivor 17).
- In the APB run a core reset asserted just after an ID read must turn the
  next read into an error with zero data. This kills the inverted clear
  condition of ``apb_prdata`` (seed 4 survivor 91).
- In the APB run, after a core reset with no transport credit granted and one
  far flit committed, the ACK must wait for credit and then be sent. This
  kills ``credit_beat`` stuck at 1 (seed 4 survivor 26).

The other five survive, for these reasons:

- APB register load condition inverted (seed 3 survivor 99). The registers
  sample the APB inputs one core edge earlier, and APB4 holds those inputs
  stable from the setup phase until ``apb_pready``, so both edges see the
  same values.
- Bit 2 of the reset value of ``ack_age`` (seed 3 survivor 107). Only bit 4
  of the register is used, which is 0 in both values, and the register is
  loaded with 0 at the first edge after the release.
- ``ack_taken`` on every packet start (seed 3 survivor 26). It differs only
  when an echo and an ACK are due together, which the link protocol rules
  out, since nothing is committed between a resync request and its echo. A
  far end that broke that order would be needed to show it, and we did not
  build one.
- ``g3_other_sync`` stuck at 0 (seed 4 survivor 99). At the specified 1.0 GHz
  and 500 MHz the clk_g4 side's last pulse ends by 3.5 ns after the select
  changes and the clk_g3 side's first pulse starts no earlier than 6 ns after
  it, so the interlock is redundant except after a core reset shorter than
  the 8 clk_g4 cycles that the specification requires.
- Bit 15 of the EG_SEQ_ERR counter stuck at 0 (seed 4 survivor 5). It shows
  only after 32,769 events. A counter cannot be preset, and each event is a
  flit, so the test would need over 262,000 core cycles, beyond the length of
  any bench run and far beyond what the netlist runs can take. The same
  counter logic is driven through 65,540 events to saturation on EG_HEC_ERR.
  This survivor stays listed.

Not done: the draws were not run again with these checks. Each was run by
hand against the mutated bench of its draw, and the sign-off run of the
release draws its own default mutants with them.
