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

The figures come from signoff-5, ``signoff run --record`` on the final
database that ``make final`` wrote with the flow of commit 6ac62c6 (Second
closure pass on the frozen RTL, in ``runs/``).

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    -0.593 / +2.217 / +2.866 ns
Setup, shift, slow / typ / fast   +5.365 / +6.551 / +7.162 ns
Hold, both modes, slow/typ/fast   +0.113 / +0.070 / +0.033 ns
Clock insertion delay (clk)       2.493 ns max, 2.093 ns mean at slow
Clock skew (clk)                  0.556 ns (make clock-tree), 0.530 ns (sign-off)
Static IR drop                    0.19% (2.25 mV), 89.9 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout         within every limit
Antenna                           2 nets over the ratio
Cells                             88,231 synthesized, 92,365 placed, 1.617 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30
================================  ==========================================


Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Setup at slow, -0.593 ns on 34 endpoints (2.818 ns in all), all in the
  label table: ``u_label_table.pass_pair[0]`` into the pair registers
  through two stages of fan-out buffers, then the seeded flags behind
  ``out_busy_label`` and ``u_labeler.dec_loser``.
* 2 antenna nets, ratios 312.4 and 271.1 against 200.
* 136 ports meet a register or gate with no buffer between. The placement
  stage buffers them from commit 8b10e80 on, which was not yet taken
  through routing.
* 2,036 clock trunk segments off Metal4 and Metal5 beyond pin access.
* Three mutants survive, one proved equivalent outside sign-off.
* The views, ``make view-check`` (which failed on the first pass's views),
  the scan, test-mode and capture checks and the risk analyses were not run
  again on this final database.
* Not run: the kit's extra DRC and density rules, and ``make signoff`` in
  one piece from a clean checkout. The release run of sign-off
  (``--release``) was not made.
