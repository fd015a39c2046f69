KDET 1.0 release notes
======================

Release 1.0 hands the ``kdet`` block over for chip integration: one flat
block in IHP SG13G2 with eight SRAM macros, 120 MHz on ``clk`` and 25 MHz on
``reg_clk``, on a 2401.44 x 1500.66 um die. Its sign-off run ends SIGNOFF
PASS (signoff-13). The items that stay open in the project's own checks are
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

The figures come from signoff-13, the ``signoff run --record`` of ``make
signoff`` at commit 87f87c2 (seventh pass, ``runs/2026-12-26-trunk-eco.rst``),
and from the project's checks in the same run. Its database is the sixth
pass's closure database (``make signoff`` in one piece in a clean clone at
commit ad8b9b6 up to the fourth pass's final database, then the closure
round in the same build folder at 12 threads) with the setup ECO stage,
which sized 28 cells on the extraction and routed the changed nets and their
neighbours again. signoff-13 ends SIGNOFF PASS with 29 checks passed. The
release run on the same database (signoff-14, ``signoff run --release`` at
the same commit) ends SIGNOFF PASS with 30 checks passed.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup, func, slow / typ / fast    +0.147 / +1.719 / +2.512 ns
Setup, shift, slow / typ / fast   +5.034 / +6.383 / +7.122 ns
Hold, func, slow / typ / fast     +0.118 / +0.069 / +0.031 ns
Hold, shift, slow / typ / fast    +0.118 / +0.069 / +0.031 ns
Clock insertion delay (clk)       2.688 ns max, 2.165 ns mean at slow
Clock skew (clk)                  0.879 ns (make clock-tree), 0.654 ns (sign-off)
Static IR drop                    0.18% (2.21 mV), 90.6 mW
DRC, LVS, router                  0 markers, clean, 0 violations
Slew, capacitance, fanout, ports  within every limit, every port buffered
Antenna                           no net over the ratio
Cells                             91,936 synthesized, 96,919 placed, 1.655 mm²
Die, core                         2401.44 x 1500.66 um, 2374.56 x 1485.54 um
Bench, coverage, mutants          12 runs, 100%, 29 of 30 (signoff-13)
================================  ==========================================

The database comes from the RTL of commit 637230b, which is the RTL of the
repository (commit 7a98cd9 took out a later change that had not been
through layout).

Open items
----------

Each item stands in ``signoff/pending`` with its figure, cause and the
attempts made on it.

* 2,233 clock trunk segments off Metal4 and Metal5 beyond pin access
  (``make acceptance``). The trunk stage (``make trunk-trial``) is not part
  of the final database: its first version took the count to 0, but
  sign-off found 106 shorts between trunks and the Metal4 supply straps on
  its database (signoff-12); its second version, with the trunk cells moved
  off the straps and routing passes alternating between trunks and other
  nets (trunk-4), left 77 router markers on the trunks; its third, with
  the trunks routed first and every other net around them (trunk-5), ended
  its routing with 0 markers and 0 trunk segments off those layers, but
  its antenna passes then took two trunk nets' wires away, and routing
  them again after the other nets left markers on the trunks.
* Three mutants survive, one proved equivalent outside sign-off.
* The kit's density deck (``make kit-density``, outside sign-off, which
  leaves it out above 10,000 cells) fails on the final GDS: the block has
  no metal fill, and Metal1 to Metal5 cover 31.1, 19.8, 26.2, 18.3 and
  13.0% against a minimum of 35%, TopMetal1 10.9% against 25%.
* Not run: the kit's extra DRC rules (sign-off leaves them out above
  10,000 cells), and ``make signoff`` in one piece from a clean
  checkout with the closure round and the setup ECO (the whole flow takes
  about 9 h; the last clean-checkout run, at commit ad8b9b6, preceded both).
