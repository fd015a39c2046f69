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

The figures come from signoff-6, ``signoff run --record`` on the final
database that ``make final`` wrote at commit 7eb2dcf with 12 threads (Third
closure pass, in ``runs/``), and from ``make clock-tree`` on the same
database.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    -0.505 / +2.332 / +2.906 ns
Setup, shift, slow / typ / fast   +4.578 / +5.998 / +6.808 ns
Hold, func, slow / typ / fast     +0.127 / +0.067 / +0.029 ns
Hold, shift, slow / typ / fast    +0.127 / +0.066 / +0.029 ns
Clock insertion delay (clk)       2.757 ns max, 2.181 ns mean at slow
Clock skew (clk)                  0.747 ns (make clock-tree), 0.711 ns (sign-off)
Static IR drop                    0.22% (2.67 mV), 90.3 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout, ports  within every limit, every port buffered
Antenna                           6 nets over the ratio
Cells                             87,927 synthesized, 91,932 placed, 1.614 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30
================================  ==========================================


Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Setup at slow, -0.505 ns on 44 endpoints (8.533 ns in all):
  ``u_label_table.passing`` into ``translate_root`` through the map
  lookup's select, the read capture flops of ``u_labeler.u_prev_line``
  (the macro's clock 0.86 ns after theirs), ``u_moments.pick_previous`` and
  ``u_labeler.prev_write_label`` into the label flags.
* 6 antenna nets, worst ratio 347.4 against 200.
* Clock insertion delay 2.757 ns against 2.7 ns (skew 0.747 ns).
* 2,293 clock trunk segments off Metal4 and Metal5 beyond pin access.
* Three mutants survive, one proved equivalent outside sign-off.
* ``make view-check`` (which failed on the first pass's views), the
  test-mode, scan-chain and capture checks, ``make xcheck`` and the risk
  analyses were not run on this final database; ``make views``,
  ``make acceptance``, ``make clock-tree`` and ``make scan-flush`` were.
* Not run: the kit's extra DRC and density rules. ``make signoff`` from a
  clean checkout stopped in global routing (RSZ-0074, mended in commit
  7eb2dcf) and went on in the same folder, so a run in one piece is not
  recorded; the release run of sign-off (``--release``) was not made.
