IR drop, the V0 marker and the port buffer
==========================================

The whole sign-off run on the layout of 031c0ce (``build/signoff-full``)
failed three checks of substance: static IR drop on VDD, one DRC marker, and
the VSS drop, which could not be judged. We fixed them in two flow runs and
judged each fix with partial sign-off runs before the next whole run.

IR drop
-------

The worst point was the hold register file at the east end of the north band::

  fail drop/VDD: 3.1437 % (at most 2), 22 mV at u_egress/u_rf_3/u_macro (202.028, 85.92)
  error drop/VSS: power.sources: ['M7', 208.28, 18] lies on no wire of VSS

The current report of the ir check showed the cause. The macro's 2.5 mW leaves
its M4 rails through the one M5 VDD strap that crosses it (x = 201.37 um),
runs along M6 to the nearest M7 VDD strap (x = 198.44 um), and then 8 to 12 um
along that strap to the nearest M8 feed point. That M7 strap carried 3.7 mA,
and the next VDD strap to the east would have lain outside the die. The VSS
error came from feed points typed in for an earlier, narrower outline.

- We now generate the feed points from the routed DEF
  (``scripts/power_sources.py``, ``make power-sources``), at every crossing of
  an M7 strap with a chip M8 strap of its own net.
- A denser chip grid alone (M8 every 12 um for each net) left 2.56% on VDD and
  2.83% on VSS (``build/signoff-ir12``).
- The M7 pair now repeats every 5.4 um instead of 10.8 um
  (``flow/pdn.tcl``), which puts a VDD strap over the east register file.

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - Chip M8 pitch for each net
     - VDD drop
     - VSS drop
     - Run
   * - 10.8 um
     - 24 um
     - 3.14%
     - 3.60%
     - ``build/signoff-ir24``
   * - 10.8 um
     - 12 um
     - 2.56%
     - 2.83%
     - ``build/signoff-ir12``
   * - 5.4 um
     - 12 um
     - 1.72%
     - 1.73%
     - ``build/signoff-ir3``

Both drops rest on the macros' stated power (4 mW and 2.5 mW), so they are
estimates. The integration notes state the chip's M8 pitch.

The V0.M1.AUX.3 marker
----------------------

The deck checks a sample of the die (47 of 231 windows). We ran its
V0.M1.AUX.3 rule alone over the whole GDS of 031c0ce, which found two markers,
at (75.57, 14.72) um, on the M1 pin of an OAI21x1 where a router wire on M1
landed over the cell's V0 pad, and at (123.26, 38.48) um. Stock blocks route
signals from M2 and never break this rule, so the flow now starts signal
routing on M2 (``MIN_ROUTING_LAYER``), which is inside the M1 to M7 of the
specification. On the next layout the rule found nothing over the whole die,
and the sampled deck passed in the whole run.

The port buffer
---------------

The whole sign-off run on that layout (``build/signoff-run2``) passed 27 checks
and failed one::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: tp_rx_valid

Timing-driven placement had put an inverter on ``tp_rx_valid``, and setup
repair after detailed placement folded it into an AND3 (``remap5469``). The
flow now marks every buffer and inverter on a port net as do-not-touch before
that repair (1,121 cells, ``flow/place_repair.tcl``). In the next layout the
port keeps its inverter (``rebuffer4677``), and the electrical check passes.

What was not checked
--------------------

The whole-die run of the V0.M1.AUX.3 rule is a diagnostic with the deck's own
rule text and is not part of any target. The rest of the deck ran only on the
sign-off's sample of windows.
