Fifth closure pass: a closure round on the routed database
==========================================================

This pass added a closure round after the repair round and ran it on the
final database of the fourth pass (``9_final``, built by ``make signoff``
at commit ad8b9b6; ``2026-12-25-closure-pass4.rst``). It ran in the same
clone and build folder, pulled forward to commit 081c8fc, at 12 threads.
The RTL is that of commit 637230b, as in the fourth pass.

What the round had to mend, from the project's checks on the fourth pass:

* setup at slow, -0.261 ns, all in the label table, on long single-load
  wires driven by cells that have no larger size;
* clk insertion delay 2.760 ns against 2.7 ns;
* three clock leaf buffers without loads and without wires, left by the
  macro clock advance (``make acceptance``);
* 46 port hold checks at slow and 150 at fast below the models' clock tree
  spread (``make view-check``).

Flow changes
------------

* ``flow/closure_prepare.tcl`` (stage ``10_prepared``) times ``9_final``
  with its extraction and removes clock buffers that drive nothing. Then it
  takes the latest clk sink and tries the clock buffers above it, nearest
  first, up to three levels, each at the next drive strength. A trial is
  kept only if the latest sink of the whole clock comes earlier, and the
  passes stop below 2.64 ns or when no trial helps.
* ``flow/closure.tcl`` (stage ``10_final``) adds 0.5 ns of hold
  requirement at the data ports of clk (the sensor inputs, ``rpt_ready``,
  the map and report outputs). It repairs setup by sizing and pin swaps on
  the extraction to a margin of 0.1 ns and hold at every corner, legalizes
  only the changed cells, routes the whole design again and repeats
  antenna passes. It then writes the final database, DEF, netlist, SPEF
  and GDS as ``10_final``.
* The procedures of ``flow/eco.tcl`` moved unchanged to
  ``flow/eco_procs.tcl``, which both rounds source. ``flow/gds.py`` takes
  the stage name from ``GDS_STAGE``. The views, checks, pictures and
  ``signoff/kdet.toml`` read ``10_final``.

Those two moves changed the key of the repair round, whose inputs were
otherwise byte for byte those of commit ad8b9b6. In this clone the key file
of that stage was rewritten by hand to the new key, with its old date, so
that ``9_final`` was not built again. Its old content is kept in the build
folder. A clean build runs the stage as usual.

First version: repair on new global routes (not kept)
-----------------------------------------------------

The first version of ``closure.tcl`` removed every wire, routed globally
again and repaired on the global routes, where new nets get wires. It used
buffering and a margin of 0.15 ns. The global routes read the same worst
slack as the extraction, but on other paths. Their worst paths were the
moments unit's operand picks (``pick_rebased[0]`` into ``acc_sv_top``,
-0.261 ns) and ``pixel_loser[0]`` into ``queue_run``, and no label table
path was among the 20 worst there::

    closure_global_route wns -0.261 tns -3.406 hold_wns -0.487   (hold with the port margin)

Two tries, each stopped by hand:

===========================  ===================================  ==================================
                             try 1 (unchanged cells locked)       try 2 (every cell free)
===========================  ===================================  ==================================
repair_design                37 buffers, 5 resized, then -1.675   not run
setup repair in the session  +0.029 ns (152 buffers, 88 resized)  +0.029 ns (149 buffers, 54 resized)
hold repair                  254 buffers                          254 buffers
legalization                 518 cells, up to 157.4 um            up to 46.2 um
after rerouting the nets     -1.366 ns                            -1.050 ns, round 2 -1.078 ns
===========================  ===================================  ==================================

In both tries the loss sat in the picks. ``pick_earlier[0]`` into
``acc_record[109]`` ran through a chain of eight ``sg13g2_buf_1``
rebuffer cells that the repair had strung on it. The third round reached
-0.143 ns inside its session before it was stopped. The pick registers
are the ones that synthesis joined into one flop each (fourth pass), so
one flop drives the whole 192-bit selection.

Clock fixes (10_prepared)
-------------------------

::

    closure_start: setup -0.261 ns, total -2.127 ns, hold 0.024 ns, electrical 381, antenna nets 0
    clock buffers without loads: 3                   (clkbuf_macro_1 to clkbuf_macro_3)
    insertion: latest clk sink 2.760 ns at u_labeler.stage_tone[4][2]
    insertion pass 1: clkbuf_leaf_101_clk_regs sg13g2_buf_8 -> sg13g2_buf_16 tried, latest 2.764 ns, undone
    insertion pass 1: clkbuf_7_13_0_clk_regs sg13g2_buf_8 -> sg13g2_buf_16, latest 2.760 to 2.694 ns
    insertion pass 2: clkbuf_leaf_101_clk_regs sg13g2_buf_8 -> sg13g2_buf_16 tried, latest 2.696 ns, undone
    insertion pass 2: clkbuf_6_6_0_clk_regs sg13g2_buf_8 -> sg13g2_buf_16, latest 2.694 to 2.688 ns
    insertion pass 3: clkbuf_leaf_101_clk_regs sg13g2_buf_8 -> sg13g2_buf_16 tried, latest 2.690 ns, undone
    insertion pass 3: no stronger buffer above u_labeler.stage_tone[4][2] brings the tail earlier

An earlier version, which sized the leaf buffers as well without trying
them first, ended at 2.704 ns. Stronger leaf buffers load their parent
more. The stage took about 8 minutes.

Closure round (10_final)
------------------------

The round ran from 12:57 to 15:04 (126 min 51 s with the GDS)::

    port hold margin 0.5 ns on 63 inputs and 83 outputs
    closure_start wns -0.261 tns -2.112 hold_wns -0.467      (hold with the port margin)
    setup repair: 118 endpoints, 49 resized, 37 pin swaps, -0.003 ns
    hold repair: 217 buffers, +0.030 ns
    closure_repaired wns -0.003 tns -0.003 hold_wns 0.030
    closure: 317 cells new, resized or moved

Detailed routing of all 96,838 signal nets ran from 13:01 to 14:25 and
ended with 0 violations. Antenna nets on the new wires went from 27 to 1
in the first pass and to 0 in the second. The final extraction, timed on
the functional budgets without the port margin::

    closure: setup -0.118 ns, total -2.804 ns, hold 0.018 ns, electrical 383, antenna nets 0

(electrical counts the flow SDC's 1.2 ns transition limit, as before). The
sizing estimate of -0.003 ns came out 0.115 ns worse once routed again. In
the fourth pass the same kind of round lost 0.282 ns.

The 20 worst endpoints (``final-paths.png``)::

    1      -0.118     26  u_labeler.dec_loser[3]$_DFF_P_/Q                 u_label_table.seeded[180]$_DFF_PN0_/D
    13     -0.071     33  u_label_table.u_equiv.a_read_data[3]$_DFFE_PP_/Q u_label_table.translate_root[4]$_DFF_PN0_/D
    15     -0.065     28  u_label_table.pass_pair[0]$_DFF_PN0_/Q           u_label_table.equiv_b_write_data[2]$_DFF_PN0_/D
    20     -0.059     30  u_label_table.scan_label[0]$_DFFE_PN1P_/Q        u_label_table.close_label[1]$_DFFE_PN0P_/D

Seventeen of the 20 start at ``u_labeler.dec_loser[3]`` and end on
``seeded`` flags spread over the label table. The path runs through two
buffer trees. The first fans the label bit out to the compare logic
(``fanout15567`` to ``fanout15564``, four levels). A chain of ``nand3_1``
gates then forms the match of one label (``_18670_`` on 0.056 pF took
0.84 ns), and a second tree of ``sg13g2_buf_8`` carries the match to the
flags. This is the label decode class of the first pass (then from
``prev_write_label``). A registered one-hot decode of the loser label per
flag bank would take the compare off this path.

Sign-off (signoff-9)
--------------------

signoff-9 is the ``signoff run signoff/kdet.toml --record -j 12`` of
``make signoff`` in this clone at commit 081c8fc (1,979 s). It ends
SIGNOFF OPEN with 28 checks passed and slack open::

    setup func: -0.117 slow (62 of 26,084 endpoints, 2.799 ns in all), +1.697 typ, +2.499 fast ns
    setup shift: +5.054, +6.396, +7.133 ns
    hold func: +0.121 slow, +0.069 typ, +0.018 fast ns; shift: +0.121, +0.069, +0.018 ns
    synth_cells 91,936, placed 96,791, cell area 1.653 mm2, utilisation 71.7%, wire 6.20 m, 783,721 vias
    power 90.6 mW, IR drop 0.18% (2.21 mV), 0 router violations, 0 DRC markers, LVS clean
    clock skew 0.655 ns, port skew 0.141 ns, clock pin slew 60.1 ps
    bench 16 of 16, lines and branches 100%, mutants 29 of 30 and 18 of 20
    SIGNOFF OPEN kdet (not signed off): 28 passed; open: slack

The flow's extraction and sign-off agree within 1 ps on setup (-0.118
against -0.117 ns). Hold at fast fell from +0.024 to +0.018 ns, on the
equivalence memory's data input. Setup at typical fell from +2.202 to
+1.697 ns, on ``rpt_ready`` into ``u_report.credits``, through the
input's new hold delay.

Release run (signoff-10)
------------------------

signoff-10 is ``signoff run signoff/kdet.toml --release --out
build/signoff/kdet-release -j 12`` on the same database, in the same clone
pulled to commit eba7655 (the record of signoff-9 and the pending rows of
this pass), 2,270 s::

    FAIL  slack        38 of 39 items passed, 366 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL kdet (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults

A release admits nothing open, so the setup miss fails it. Every other
check passes, and the figures agree with the record of signoff-9.

Project checks in make signoff
------------------------------

The own checks ran from 15:38 to 15:58 (``make signoff`` 3,184 s in all,
exit status 2):

==========================  =======  ====================================================
Check                       Time     Result
==========================  =======  ====================================================
views                       213 s    every view written
view-check                  15 s     FAIL: slow passes, 2 misses at fast
view-check-selftest         65 s     FAIL, the original views do not pass at fast
acceptance                  60 s     FAIL, 2,265 trunk segments off Metal4 and Metal5
acceptance-selftest         616 s    pass
clock-tree                  116 s    pass, clk max 2.689 ns
clock-tree-selftest         71 s     pass
scan-flush                  667 s    pass, 8 chains in Verilator and Icarus
scan-flush-selftest         537 s    pass, every simulator fails exactly the damaged chains
xcheck                      22 s     pass on the RTL and the final netlist
xcheck-selftest             2 s      pass
scan-chains                 9 s      pass, 8 chains, 12,771 of 12,771 flops
scan-chains-selftest        14 s     pass
test-mode-check             5 s      pass
test-mode-check-selftest    8 s      pass
capture-test                664 s    pass, 4 patterns, every flop as the reference
capture-test-selftest       493 s    pass, exactly the 2 damaged flops fail
metal5-usage                58 s     pass, no shape on a reserved track
metal5-usage-selftest       72 s     pass
padding-density             161 s    pass
padding-density-selftest    34 s     pass
proof-mutant108             2 s      pass
proof-mutant108-selftest    2 s      pass
==========================  =======  ====================================================

``make clock-tree``::

    clk: 12700 sinks, insertion delay min 1.812 mean 2.165 max 2.689 ns, skew 0.877 ns, latest u_labeler.stage_tone\[5\]\[0\]$_DFF_P_/CLK
    reg_clk: 84 sinks, insertion delay min 0.733 mean 0.881 max 0.921 ns, skew 0.189 ns
    CLOCK TREE PASS

The tail moved from 2.688 ns on the old wires to 2.689 ns on the new ones.

``make view-check``: the models' clk spread is 0.836 ns at slow and
0.458 ns at fast. At slow every port check has that much hold slack in hand
(least 0.099 ns over the spread, at ``cfg_wdata[15]``). At fast two checks
miss, ``scan_out[2]`` of each instance, with 0.420 ns against 0.458 ns. The
port hold margin covered the data ports but not the scan ports of clk. The
report outputs went from 0.355 to 0.690 ns of hold at fast. The sensor
inputs lost 1.43 ns of setup at slow to the hold delay, and 2.410 ns
remain. The generated tables of ``doc/integration.rst`` come from this run.

``make acceptance`` counts 2,265 trunk segments off Metal4 and Metal5
beyond pin access (906 more within 1 um of their pin), 0 trunk nets
without wires (three before), 0 padding violations and 0 overlaps on the
893 reserved tracks.

``make scan-chains`` on the final database finds 8 chains of 1,812 or
1,813 flops on clk and 84 on reg_clk, every one of the 12,771 flops on a
chain. Its summary is committed as ``2026-12-25-scan-chains.txt`` (the
file of ``2026-12-24-scan-chains.txt`` came from the signoff-1 database).

``make metal5-usage`` gives the same shares as in the fourth pass: 57.9%
to 59.1% of the track length is free over the macro rows, 49.4% and
53.7% in the streets, and no shape lies on a reserved track.
``make padding-density`` reads the final placement and gives the same
window densities as in the fourth pass (moments unit 74.4% mean, 77.0% with
padding, against 69.9% and 72.5%), since the round moved few cells. Its
routing usage comes from the global routes of ``7_groute``, which this
round did not change.

RTL for the next pass: the operand pick copies
----------------------------------------------

The moments unit's four operand picks are held again in one copy per
48-bit quarter, now with one ``always`` block for each copy in a generate
loop, as the label table's ``ahead_low`` has. The reason is the synthesis
finding of the fourth pass, in which each pick was a single flop, and the
first version of this round, whose global routes put the picks first.
Checks on that RTL, in a separate build folder with 3 threads:

* synthesis keeps 25 flop cells marked keep (13 before), with four flops
  for each of ``pick_sum``, ``pick_previous``, ``pick_earlier`` and
  ``pick_rebased``;
* placement reads +0.094 ns (place-8: +0.211 ns), and the CI run of a
  clean clone at commit 4622d6d repeated it exactly at 12 threads. The worst endpoints are
  ``token_valid[5]`` into ``limit_valid`` and ``pass_pair`` into
  ``equiv_b_write_data``. The picks start paths at +0.31 ns or more.
  The floorplan check passes (165 passed, self test 4 of 4);
* ``signoff run --only lock,design,bench,coverage``: bench 16 of 16,
  coverage 4 of 4; ``--only lock,design,mutants`` (571 s): 30 of 30 caught
  with one proved equivalent, 18 of 20 control mutants caught, survivors
  108 and 110.

Gate simulation and both equivalence checks need a final netlist of that
RTL, so they were not run. The final database of this pass comes from the
RTL of commit 637230b.
