KDET 1.0 release notes
======================

Release 1.0 hands the ``kdet`` block over for chip integration: one flat
block in IHP SG13G2 with eight SRAM macros, 120 MHz on ``clk`` and 25 MHz on
``reg_clk``, on a 2401.44 x 1500.66 um die. The block is not signed off.
Every miss of the sign-off run is listed below with its figure and cause,
and stands in ``signoff/pending``.

Views
-----

``make views`` writes the views from the final database into
``build/kdet/views/``:

==========================  ===================================================
``kdet.gds``                layout
``kdet.lef``                abstract with every used layer covered and the
                            reserved Metal5 tracks open
``kdet_slow.lib``           timing model at 1.08 V, 125 C
``kdet_fast.lib``           timing model at 1.32 V, -40 C
``kdet_slow.spef``          parasitics with the capacitance scaled by 1.12
``kdet_fast.spef``          parasitics with the capacitance scaled by 0.88
``kdet.v``                  netlist
``kdet_func.sdc``           functional mode constraints
``kdet_shift.sdc``          scan shift constraints
==========================  ===================================================

``make view-check`` reads the abstract and the models into a chip session
with two instances and times their ports against the budgets. The
integration notes (KDET integration notes) give pins, budgets, clock
insertion delay, supply and feed points, keep-outs and test access.

Figures
-------

The figures come from signoff-2, ``signoff run`` on the routed database of
commit 656e993 before the final stage's repair round (Closure run on the
frozen RTL, in ``runs/``).

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    -0.817 / +2.368 / +2.959 ns
Setup, shift, slow / typ / fast   +5.553 / +6.618 / +7.193 ns
Hold, both modes, slow/typ/fast   -0.018 / -0.019 / -0.026 ns
Clock insertion delay (clk)       2.954 ns max, 2.439 ns mean at slow
Clock skew (clk)                  0.842 ns (make clock-tree), 0.802 ns (sign-off)
Static IR drop                    0.19% (2.31 mV), 90.2 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Antenna                           92 nets over the ratio
Cells                             75,359 logic, 92,294 placed, 1.611 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs in 9.0 s, 100%, 29 of 30
================================  ==========================================


Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Setup at slow, -0.817 ns on 307 endpoints, in the label table's flag
  vectors fed from ``u_labeler.prev_write_label`` and in the moments unit's
  record selects. The repair round on the extracted database reads
  -0.056 ns before its reroute.
* Hold, one SRAM data input (``u_moment1`` ``A_DIN[62]``) 18 to 26 ps short
  at every corner. The repair round adds 32 hold buffers.
* 92 antenna nets, worst ratio 207 against 200. The repair round adds
  225 diodes.
* 14 tied SRAM BIST inputs over their slew limit and two SRAM outputs over
  their 64 fF load limit.
* One register's clock pin slew of 236 ps against 150 ps at typical, on a
  register that the tree builder left on a trunk net.
* Clock insertion delay 2.954 ns against 2.7 ns. Cloning gates by their
  registers' spread reached 2.809 ns at the clock stage's estimate in a
  trial and is not yet in the flow.
* 2,315 clock trunk segments off Metal4 and Metal5 beyond pin access.
* Three mutants survive, one proved equivalent outside sign-off.
* The final database after the repair round (signoff-3) reads -2.519 ns
  setup at slow on 249 endpoints, with hold passing at every corner and
  42 antenna nets; the round's buffers were sized without parasitics.
* ``make view-check`` fails on the final views (port hold slack below the
  model's clock spread).
* Not run: the kit's extra DRC and density rules, and ``make signoff`` in
  one piece from a clean checkout. The release run of sign-off
  (``--release``) was not made.

