Ninth pass: the trunks routed first (trunk-5)
=============================================

The eighth pass (trunk-4, ``runs/2026-12-26-trunk-stage.rst``) moved the
trunk cells off the Metal4 straps but left 77 router markers on the trunks,
between the via stacks of trunk buffers that a routed design with its other
wires fixed has no room for. A probe in the same record routed the 1,198
trunks alone, first, on the global-routed database, with 2 markers left.
This pass makes that the trunk stage: it takes the closure round's database
(``10_final``), takes every wire away, makes new global routes, routes the
trunks alone on Metal4 and Metal5, then every other net around them, then
the antenna passes and fill (``11_trunk``). It ran in a clone on branch
``trunks-first`` (commits 64775de to f4df4f1, one commit for each macro edge
attempt below; trunk-5 is the run at f4df4f1) with a copy of the
seventh pass's build folder, so every stage up to ``10_final`` (closure-4) kept its key, at 12 threads, with the setup
ECO set to take ``11_trunk``. The routing reached 0 router markers with
every trunk on Metal4 and Metal5, but after the antenna passes two trunk
nets were no longer connected and the stage stopped, so the trunk stage
stays a trial (``make trunk-trial``) and the setup ECO takes ``10_final``
again, with ``flow/eco_setup.tcl`` and ``flow/trunk_layers.tcl`` as at
commit 97c0e25; the final database keeps its stage keys.

Changes
-------

- ``flow/trunk_route.tcl``: the trunk cells off the straps as in trunk-4
  (211 cells with a pin under or beside a strap, 191 mirrored, 20 moved,
  the largest move 44.58 um), every wire destroyed (96,975 nets), new
  global routes with the settings of ``flow/global_route.tcl`` and the
  macro edge regions below, pin access with the signal range, then the
  first pass in a process of its own.
- ``flow/trunk_pass.tcl``: a ``first`` mode that routes the trunk nets alone
  on Metal4 and Metal5 with every other net's guides held back for the pass
  (852,573 guides of 95,937 nets) and written again after it; Metal4 strips
  of 0.45 um along the macros' top and bottom edges as obstructions of the
  trunk passes alone.
- ``flow/trunk_cleanup.tcl``: the others pass (trunks fixed, every other
  net routable, 64 iterations) must end with 0 markers; mend rounds follow
  only if the first pass left markers on the trunks; then antennas and
  fill.
- ``flow/eco_setup.tcl`` and ``flow/flow.mk`` (for this run only): the
  setup ECO took ``11_trunk``; that is undone, as above.

Macro edges, in the order tried
-------------------------------

Each line is one run of the first part of the stage (``11_trunk_layers``).

1. Probe on the global-routed database with the closure round's guides
   (``7_groute``, 40 iterations instead of 5): the 2 markers of the probe
   stayed through iteration 40, a short of ``clknet_1_0_3_clk_regs`` with
   VDD on Metal4 at x = 419.5 um, y = 593.7 to 596.7 um, inside the top
   edge of ``u_moments.u_moment2.u_macro`` (up to y = 596.74 um). Its guide
   came along Metal5 over the macro's top tile row (590.4 to 597.6 um) and
   turned to Metal4 in that row, where the macro's Metal4 pins and
   obstructions reach to its edge.
2. New global routes with no Metal4 capacity between the top edge's tile
   row and the row above it, and between the row below a bottom edge's row
   and that row, over every tile column that touches a macro: global
   routing ran 50 extra iterations, then dropped the clock rule of
   ``clknet_1_0_3_clk_regs`` (GRT-0273) and started again; stopped. The
   regions had cut the vertical streets beside the macros.
3. The same, over the tile columns that a macro covers in full: global
   routing converged (14 extra iterations, overflow 0, 3 min 27 s); the
   first pass went 3,495, 149, 43, 18, ... 2 markers in 336 s, a Metal
   Spacing of the same net against the macro at x = 440.06 um, y = 596.74
   to 597.095 um: the router took the Metal5 track at y = 597.24 um, just
   below the guide's row, and turned down there.
4. With the Metal4 strips as well: 4 markers in 355 s, the same place
   (x = 437.66 um), against VSS and shorting the strip.
5. Two tile rows of Metal4 above the top edges and below the bottom edges:
   global routing had not converged after 45 extra iterations when it was
   stopped. Two rows above the top edges and one below the bottom edges:
   after 50 extra iterations it dropped the clock rule of the same net
   (GRT-0273) and started again; stopped.
6. One row of Metal4 at each edge, and no Metal5 capacity along the row
   above a top edge's row over the macro: global routing converged (20
   extra iterations, overflow 0, 5 min 22 s); the first pass went 3,538,
   120, 43, 16, 16, 0 markers in 296 s. This is the stage as committed.

The routes of run 4 showed the cause of runs 3 and 4: up to eight trunks
with the clock rule's double spacing run together along the top edge of
``u_moment2``, from a cluster of clock buffers at its north-east corner
(x = 800 to 850 um) to a turn north at x = 430 to 440 um, on Metal5 tracks
from y = 597.24 to 610.68 um. The row above the edge's row held them in the
global routes, and the detailed router needed one track more than that row
has. With Metal5 taken from that row over the macro, the bundle runs a tile
or more from the edge.

Result (trunk-5, commit f4df4f1)
--------------------------------

First part (``11_trunk_layers``, 875 s): the moves and new global routes
(overflow 0), pin access, then the first pass: 1,198 trunk nets on Metal4
and Metal5 with 95,937 other nets held back, 3,538, 120, 43, 16, 16 and 0
router markers in 296 s; wire 83,307 um on Metal4 and 98,734 um on
Metal5, none on Metal1 to Metal3 beyond the pin stacks. ``scripts/acceptance.tcl``
on that database (``THREADS=2``, outside make)::

    clock nets: 3332, trunk 1198, leaf 2134
    minimum-area patches off Metal4 and Metal5 on trunk nets, not counted: 9132
    pin access segments below Metal4 on trunk nets, within 1.00 um of their pin: 0
    clock trunk segments off Metal4 and Metal5: 0
    padding violations: 0
    reserved Metal5 track overlaps: 0
    acceptance: PASS

Second part (``11_trunk``): the others pass, trunks fixed and every other
net routable, went 54,081, 22,020, 17,908, 1,055, 60, 21, 21, 7, 6, 4, 4,
4, 4 and 0 markers in 4,765 s (the closure round's full reroute took
6,120 s for its routing); 6,210,058 um of wire, 3,176 um of it on
TopMetal1. The antenna passes then found 136 nets over the ratio, one of
them the trunk ``clknet_3_6_1_clk`` (253.8 against 200 on Metal4), added
255 diodes, left 4 nets, added 6 diodes and left none. The stage's check
that every net is routed then failed::

    [WARNING ODB-0232] Net clknet_3_2_0_u_label_table.u_map_gate.u_cell_clone4_gclk is not routed.
    [WARNING ODB-0232] Net clknet_7_98_0_clk_regs is not routed.
    Error: trunk_cleanup.tcl, 111 unrouted nets after the trunk passes

Both are trunk nets, fixed through the antenna passes, and neither was on
an antenna list; the database after the others pass (``11_trunk_clean_0``)
is fully routed. No timing was read and nothing after ``11_trunk`` ran.

A probe ran the same antenna passes on ``11_trunk_clean_0`` outside make
(``routed_antenna_passes`` of ``flow/eco_procs.tcl`` with the trunks
fixed, as the stage does) and compared each trunk net's wire before and
after. It found the same 136, 4 and 0 antenna nets and three trunks
changed: ``clknet_3_6_1_clk`` took the diode ``ANTENNA_350`` and was routed
again by the router in the antenna pass (530 wire codes before, 764
after), and the two nets above lost their wires and have none, with their
39 guides still in place. ``scripts/acceptance.tcl`` on the probe's
database::

    MISSING: routing of 2 clock trunk nets: clknet_3_2_0_u_label_table.u_map_gate.u_cell_clone4_gclk, clknet_7_98_0_clk_regs
    pin access segments below Metal4 on trunk nets, within 1.00 um of their pin: 3
    clock trunk segments off Metal4 and Metal5: 18
    acceptance: FAIL (counts 18 0 0, 1 missing)

The 18 segments are the rerouted ``clknet_3_6_1_clk`` on Metal2 and
Metal3. So the antenna passes, though they hold the trunks fixed, can
route a trunk that takes a diode on the signal range and can leave other
trunks without wires. Commit c4e3857 runs the antenna passes in a process
of their own (``flow/trunk_antenna.tcl``): a trunk whose wire or pins they
change loses its wire, a trunks pass routes it again on Metal4 and Metal5
and an others pass mends the rest, up to three rounds; the last step
(``flow/trunk_finish.tcl``) checks that every net is routed and none is
over the antenna ratio, and adds fill.

That mend was tried on the probe's database with the three trunks'
wires taken away: a trunks pass (``flow/trunk_pass.tcl``, 8 iterations,
every other net fixed) went 110, 84, 72, 38, 25, 25, 15, 15, 15 markers
in 2,438 s (classes: trunk-supply 2, trunk alone 3, trunk-signal 10).
Of the 15, five lie on trunks alone or against the supply:
``clknet_3_6_1_clk`` (the trunk with the diode) shorts VDD twice and one of the Metal4 strips, and ``clknet_7_72_0_clk_regs`` and
``clkdelay_211_net`` have a spacing marker each on their own; the other
ten are trunks against fixed signal wires. As in trunk-4, a trunk routed
again after the other nets finds no clean room, and the stage as committed
stops there (``trunk_reroute_1``).

The stage's own antenna step (``flow/trunk_antenna.tcl``, commit c4e3857) ran beside it on ``11_trunk_clean_0`` from a copy of
``flow/trunk_cleanup.tcl`` that starts at the antenna rounds, outside
make; it found the same antenna counts and named the same three trunks::

    trunk_antenna_1 antenna pass 2: antenna nets 0
    trunk_antenna_1: trunk clknet_3_6_1_clk changed in the antenna passes (wire changed), unrouted
    trunk_antenna_1: trunk clknet_3_2_0_u_label_table.u_map_gate.u_cell_clone4_gclk changed in the antenna passes (no wire), unrouted
    trunk_antenna_1: trunk clknet_7_98_0_clk_regs changed in the antenna passes (no wire), unrouted
    trunk_antenna_1: 3 trunk nets to route again

It was stopped in its trunks pass, which repeats the probe above.

A third probe ran the first antenna pass in steps on
``11_trunk_clean_0`` and compared the trunks' wires after each::

    step check: 0 trunks changed
    step repair: clknet_3_6_1_clk 530 7 -> none 8
    step legalize: clknet_3_6_1_clk 530 7 -> none 8
    step route: clknet_3_6_1_clk 530 7 -> 764 8

(wire codes and pins). So ``repair_antennas`` itself takes the wire of a
net that it gives a diode, fixed or not, and the router then routes that
net on the signal range; that is how ``clknet_3_6_1_clk`` left Metal4 and
Metal5. The two other trunks were still whole after the first pass
(router 2,646 to 0 markers, the same counts as in the stage), so they lost
their wires in the second pass, which put 6 diodes on 4 nets, two of them
(``ANTENNA_604`` and ``ANTENNA_605``, on ``net11039``) inside the box of
``clknet_3_2_0_u_label_table.u_map_gate.u_cell_clone4_gclk``'s pins; which
step of that pass took them is not yet found. Checked as well: none of
the two nets' cells moved, and none of the 606 diodes lies within 0.4 um
of their wires as routed before the passes.

Next attempt: the trunks' own antenna nets repaired in the first pass,
while the trunks are alone, with their diodes kept off the Metal4 straps
as the trunk cells are (a trunk's diode needs the trunk routed again, and
only a trunks pass keeps it on Metal4 and Metal5), and the step of the
second signal antenna pass found that took two trunk wires away (the same
stepwise probe for the second pass), so that those passes leave the trunks
as they are.

Kit density rules on the final GDS
----------------------------------

Sign-off leaves the kit's density rules out above 10,000 cells. The kit's
deck ran on the final database's GDS (the seventh pass's ``12_final.gds``,
signoff-13) with the command that ``make kit-density`` now runs, at 2
threads, in 1,516 s::

    run_drc.py --path=12_final.gds --topcell=kdet --density_only --density_thr=2

Its figures over the block (minimum and maximum in brackets)::

    Activ      35.67%  [35, 55]
    GatPoly    19.64%  [15, -]
    Metal1     31.09%  [35, 60]
    Metal2     19.81%  [35, 60]
    Metal3     26.15%  [35, 60]
    Metal4     18.34%  [35, 60]
    Metal5     12.97%  [35, 60]
    TopMetal1  10.89%  [25, 70]
    TopMetal2   0.00%  [25, 70]
    Violated rules: M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c,
                    M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h

The flow inserts no metal fill, so every metal stays under its minimum;
TopMetal2 is the chip's layer. The kit's extra DRC rules were not run.
