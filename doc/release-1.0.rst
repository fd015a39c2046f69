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

The figures come from signoff-11, the ``signoff run --record`` of ``make
signoff`` at commit d797bfa (sixth closure pass, in ``runs/``), and from the
project's checks in the same run. That run took the final database of the
fourth pass (``make signoff`` in one piece in a clean clone at commit
ad8b9b6, 12 threads) through the closure round with long-wire buffers in the
same build folder. signoff-11 ends SIGNOFF OPEN with 28 checks passed and
setup open. The last release run, signoff-10 (``signoff run --release`` at
commit eba7655, on the fifth pass's database), ended SIGNOFF FAIL on its
open setup miss alone. No release run has been made on the present
database.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    -0.030 / +1.719 / +2.512 ns
Setup, shift, slow / typ / fast   +5.034 / +6.383 / +7.122 ns
Hold, func, slow / typ / fast     +0.119 / +0.069 / +0.026 ns
Hold, shift, slow / typ / fast    +0.119 / +0.069 / +0.026 ns
Clock insertion delay (clk)       2.688 ns max, 2.166 ns mean at slow
Clock skew (clk)                  0.879 ns (make clock-tree), 0.653 ns (sign-off)
Static IR drop                    0.18% (2.21 mV), 90.6 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout, ports  within every limit, every port buffered
Antenna                           no net over the ratio
Cells                             91,936 synthesized, 96,913 placed, 1.655 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30 (signoff-11)
================================  ==========================================

The database comes from the RTL of commit 637230b, which is the RTL of the
repository (commit 7a98cd9 took out a later change that had not been
through layout).

Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Setup at slow, -0.030 ns on 5 endpoints (0.067 ns in all), all from
  ``scan_label[0]`` into ``close_label`` in the label table. The path had
  0.12 ns to spare on the extraction before the closure round's reroute and
  lost 0.15 ns in it.
* 2,233 clock trunk segments off Metal4 and Metal5 beyond pin access. The
  trunk layer passes (``make trunk-trial``) took the count to 11, all on
  TopMetal1, but are not yet part of the final database.
* Three mutants survive, one proved equivalent outside sign-off.
* Not run: the kit's extra DRC and density rules, a release run on this
  database, and ``make signoff`` from a clean checkout with the closure
  round.
