KDET 1.0 release notes
======================

Release 1.0 hands the ``kdet`` block over for chip integration: one flat
block in IHP SG13G2 with eight SRAM macros, 120 MHz on ``clk`` and 25 MHz on
``reg_clk``, on a 2401.44 x 1500.66 um die. Its sign-off run ends SIGNOFF
PASS (signoff-15). The items that stay open in the project's own checks are
listed below with their figures and causes, and stand in
``signoff/pending``.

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

The figures come from signoff-15, the ``signoff run --record`` of ``make
signoff`` at commit ca0198b (tenth pass,
``runs/2026-12-26-trunk-antennas.rst``), and from the project's checks in
the same run. Its database is the sixth pass's closure database (``make
signoff`` in one piece in a clean clone at commit ad8b9b6 up to the fourth
pass's final database, then the closure round in the same build folder at
12 threads), routed again by the trunk stage with every clock trunk on
Metal4 and Metal5, then the setup ECO stage, which changed 232 cells on
the extraction and routed the changed nets and their neighbours again.
signoff-15 ends SIGNOFF PASS with 29 checks passed. The release run on the
same database (signoff-16, ``signoff run --release`` at the same commit)
ends SIGNOFF PASS with 30 checks passed.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    +0.046 / +1.734 / +2.525 ns
Setup, shift, slow / typ / fast   +4.908 / +6.306 / +7.077 ns
Hold, func, slow / typ / fast     +0.034 / +0.031 / +0.023 ns
Hold, shift, slow / typ / fast    +0.034 / +0.031 / +0.023 ns
Clock insertion delay (clk)       2.864 ns max, 2.192 ns mean at slow (not met)
Clock skew (clk)                  0.995 ns (make clock-tree), port skew 0.193 ns
Clock trunk segments off M4/M5    0 (make acceptance)
Static IR drop                    0.19% (2.22 mV), 90.6 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout, ports  within every limit, every port buffered
Antenna                           no net over the ratio
Cells                             91,936 synthesized, 97,290 placed, 1.658 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30 (signoff-15)
================================  ==========================================

The database comes from the RTL of commit 637230b, which is the RTL of the
repository (commit 7a98cd9 took out a later change that had not been
through layout).

Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* Clock insertion delay of ``clk``: 2.864 ns at slow with maximum RC
  against 2.7 ns (``make clock-tree``). The seventh pass's database met it
  with 2.688 ns with its trunks on Metal2 to Metal5 but kept 2,233 trunk
  segments off Metal4 and Metal5; the trunk stage took that count to 0, and
  the latest registers' branch came out later on the Metal4 and Metal5
  routes.
* Three mutants survive, one proved equivalent outside sign-off.
* The kit's density deck (``make kit-density``, outside sign-off, which
  leaves it out above 10,000 cells) fails on the final GDS: the block has
  no metal fill, and Metal1 to Metal5 cover 31.1, 20.1, 26.1, 18.1 and
  13.0% against a minimum of 35%, TopMetal1 10.6% against 25%.
* Not run: the kit's extra DRC rules (sign-off leaves them out above
  10,000 cells), and ``make signoff`` in one piece from a clean
  checkout with the closure round, the trunk stage and the setup ECO (the
  whole flow takes about 11 h; the last clean-checkout run, at commit
  ad8b9b6, preceded all three).
