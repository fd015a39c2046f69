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

The figures come from signoff-7, the ``signoff run --record`` of ``make
signoff`` in one piece in a clean clone at commit ad8b9b6 with 12 threads
(fourth closure pass, in ``runs/``), and from the project's checks in the
same run. The release run of sign-off on that database, signoff-8 at
commit 60c7c4e, ends SIGNOFF FAIL on the open setup miss alone (29 checks
pass).

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    -0.261 / +2.202 / +2.828 ns
Setup, shift, slow / typ / fast   +5.056 / +6.395 / +7.130 ns
Hold, func, slow / typ / fast     +0.120 / +0.051 / +0.024 ns
Hold, shift, slow / typ / fast    +0.121 / +0.051 / +0.024 ns
Clock insertion delay (clk)       2.760 ns max, 2.170 ns mean at slow
Clock skew (clk)                  0.949 ns (make clock-tree), 0.722 ns (sign-off)
Static IR drop                    0.19% (2.23 mV), 90.5 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout, ports  within every limit, every port buffered
Antenna                           no net over the ratio
Cells                             91,936 synthesized, 96,460 placed, 1.648 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30 (signoff-8)
================================  ==========================================

Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Setup at slow, -0.261 ns on 30 endpoints (2.125 ns in all), all inside
  the label table: ``ahead_low`` into ``pair_retiring``, the retired
  lookup into ``raw_retired``, the pass lookup into the equivalence write
  data, ``in_use`` into ``free_label`` and the translation into
  ``translate_root``.
* Clock insertion delay 2.760 ns against 2.7 ns (skew 0.949 ns).
* 2,258 clock trunk segments off Metal4 and Metal5 beyond pin access, and
  three leaf buffers without loads whose nets carry no wire.
* The view check: the hold slack of 46 port checks at slow and 150 at
  fast lies below the models' clock tree spread (0.904 and 0.472 ns).
* Three mutants survive, one proved equivalent outside sign-off.
* Not run: the kit's extra DRC and density rules.
