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

The figures come from signoff-9, the ``signoff run --record`` of ``make
signoff`` at commit 081c8fc (fifth closure pass, in ``runs/``), and from the
project's checks in the same run. That run took the final database of the
fourth pass (``make signoff`` in one piece in a clean clone at commit
ad8b9b6, 12 threads) through the closure round in the same build folder.
signoff-9 ends SIGNOFF OPEN with 28 checks passed and setup open.
The release run on that database, signoff-10 (``signoff run --release`` at
commit eba7655), ends SIGNOFF FAIL on the open setup miss alone: 29 checks
pass, the record among them (17 of 17 figures agree with signoff-9).

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    -0.117 / +1.697 / +2.499 ns
Setup, shift, slow / typ / fast   +5.054 / +6.396 / +7.133 ns
Hold, func, slow / typ / fast     +0.121 / +0.069 / +0.018 ns
Hold, shift, slow / typ / fast    +0.121 / +0.069 / +0.018 ns
Clock insertion delay (clk)       2.689 ns max, 2.165 ns mean at slow
Clock skew (clk)                  0.877 ns (make clock-tree), 0.655 ns (sign-off)
Static IR drop                    0.18% (2.21 mV), 90.6 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout, ports  within every limit, every port buffered
Antenna                           no net over the ratio
Cells                             91,936 synthesized, 96,791 placed, 1.653 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30 (signoff-9)
================================  ==========================================

The database comes from the RTL of commit 637230b. A later RTL change
(commit 313da75, the moments unit's operand pick copies) has passed bench,
coverage and mutants but has not been through the flow, gate simulation or
the equivalence checks.

Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Setup at slow, -0.117 ns on 62 endpoints (2.799 ns in all), all inside
  the label table: the decode of ``u_labeler.dec_loser`` into the
  ``seeded`` flags (17 of the 20 worst), the equivalence read data into
  ``translate_root``, the pass lookup into the equivalence write data and
  ``scan_label`` into ``close_label``.
* 2,265 clock trunk segments off Metal4 and Metal5 beyond pin access; the
  detailed router takes no layer range per net.
* The view check at fast: ``scan_out[2]`` of each instance has 0.420 ns of
  hold against the models' clock tree spread of 0.458 ns (slow passes).
* Three mutants survive, one proved equivalent outside sign-off.
* Not run: the kit's extra DRC and density rules.
