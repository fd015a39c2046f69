Sixth closure pass: long-wire buffers in the closure round
==========================================================

This pass ran the closure round again on the final database of the fourth
pass (``9_final``, built by ``make signoff`` at commit ad8b9b6, RTL of
commit 637230b), in the clone and build folder of the fifth pass, pulled
forward to commit 76f04d6, at 12 threads. Only the closure stage was built
again: the keys of every stage up to ``10_prepared`` matched their inputs,
since the moments unit's RTL went back to that of commit 637230b (commit
7a98cd9) and the clock fixes of ``closure_prepare.tcl`` did not change.
Sign-off ran at commit d797bfa.

What the fifth pass left (signoff-9 and the project's checks):

* setup at slow, -0.117 ns on 62 endpoints, all in the label table;
* ``scan_out[2]`` of each instance 0.038 ns short of the models' clock
  spread at fast in ``make view-check``.

Cause of the setup misses
-------------------------

The worst path of the fifth pass runs from ``u_labeler.dec_loser[3]``
through two buffer trees and a chain of ``nand3_1`` gates into the
``seeded`` flags. Four of its stages are logic gates driving long single
wires::

    u_label_table._18660_/Y (sg13g2_nand2_2)   0.061 pF   0.331 ns
    u_label_table._18669_/Y (sg13g2_nand3_1)   0.049 pF   0.447 ns
    u_label_table._18670_/Y (sg13g2_nand3_1)   0.056 pF   0.837 ns
    u_label_table._18706_/Y (sg13g2_nand3_1)   0.035 pF   0.506 ns

A probe on the fourth pass's extraction (``10_prepared`` with
``9_final.spef``) listed every logic gate on a path under 0.1 ns of slack
whose stage took over 0.25 ns and whose farthest load lay 40 um or more
away: 77 gates, with stages of 0.25 to 1.35 ns and loads 45 to 570 um away,
all in the label table. These gates have no larger size, so the sizing of
the earlier rounds could not mend them, and the resizer's own buffering on
the extraction builds its buffers for wires that its new nets lack
(``eco.tcl``).

Flow change
-----------

``flow/closure.tcl`` sizes on the extraction as before, then lists the
logic gates on paths under 0.3 ns of slack whose stage takes over 0.4 ns
and whose farthest load is 40 um or more away. Each gets a buffer on its
output pin that drives the whole net (``sg13g2_buf_4``, or ``sg13g2_buf_8``
for loads 250 um or more away), which the legalizer then moves to the
nearest free sites. Hold repair, legalization and the full reroute follow
as in the fifth pass. The scan ports of ``clk`` take the port hold margin
too (commit 4622d6d).

Closure round (10_final)
------------------------

The round ran from 18:39 to 21:04 (144 min with the GDS)::

    port hold margin 0.5 ns on 70 inputs and 90 outputs
    closure_start wns -0.261 tns -2.112 hold_wns -0.467      (hold with the port margin)
    setup repair: 49 resized, 37 pin swaps
    closure_sized wns -0.003 tns -0.003 hold_wns -0.467
    long-wire buffers: 101
    hold repair: 171 endpoints, 231 buffers
    closure_repaired wns 0.108 tns 0.000 hold_wns 0.030      (buffered nets without their new wires)
    closure: 435 cells new, resized or moved

Of the 101 gates, 1.35 ns was the slowest stage and 570 um the farthest
load. Detailed routing of all 96,942 signal nets ended with 0 violations.
Antenna nets on the new wires went from 40 to 2 in the first pass and to 0
in the second. The final extraction, on the functional budgets::

    closure: setup -0.030 ns, total -0.068 ns, hold 0.026 ns, electrical 351, antenna nets 0

against -0.118 ns and 62 endpoints in the fifth pass. The decode of
``dec_loser`` into the ``seeded`` flags no longer appears among the 20
worst endpoints. Five endpoints miss, all from ``scan_label[0]`` into
``close_label``. That path fans ``scan_label[0]`` out through six buffer
levels, two of them ``sg13g2_buf_1`` at 0.40 ns each, before the label
compare::

    u_label_table.scan_label[0]$_DFFE_PN1P_/Q  ->  close_label[1]   -0.030 ns
    fanout13381/X (sg13g2_buf_1)   0.055 pF   0.403 ns
    fanout13380/X (sg13g2_buf_1)   0.044 pF   0.405 ns
    u_label_table._466_/Y (sg13g2_nand3_1)    0.035 pF   0.515 ns

It read -0.059 ns in the fifth pass. On the extraction before the reroute
it had more than the sizing's 0.1 ns margin (+0.12 ns after the buffers and
the hold repair), so the round left it alone, and the reroute took 0.15 ns
from it.

Trunk layer passes (trial, 11_final)
------------------------------------

``make acceptance`` counted 2,265 trunk segments off Metal4 and Metal5 in
the fifth pass. Global routing keeps the trunks on Metal4 and Metal5, but
it gives every pin gcell guides on Metal1 to Metal3, the detailed router
only weighs guides as a cost, and its layer range holds for every net
alike. A new stage therefore routes the trunks a second time on their own.
``flow/trunk_route.tcl`` takes the wires off the 1,198 trunk nets (those
that ``make acceptance`` counts), marks the wires of the other 95,777 nets
FIXED and routes with Metal4 as the lowest signal layer. With the range
ending at Metal5 the router stopped with DRT-0155, because other nets have
guides on TopMetal1, so the range of this pass ends at TopMetal1.
``flow/trunk_cleanup.tcl`` then marks the trunks FIXED and lets the router
mend their neighbours. Each pass runs in an OpenROAD process of its own::

    trunk layers: Metal4-Metal5 for 1198 nets, 95777 nets fixed
    iteration 0: 7,322 violations (Metal4 spacing 2,533, Metal4 shorts 1,224, Metal3 shorts 535)
    iterations 1 to 3: 3,455, 3,082, 2,554
    trunk layers pass: 2211 s
    cleanup pass: 1,294 violations, unchanged for three iterations, 0 after the fourth (955 s)

The first version ended with 0 router violations and this extraction::

    trunk: setup -0.039 ns, total -0.100 ns, hold 0.022 ns, electrical 348, antenna nets 1

``make acceptance`` on that database (``ACCEPT_ODB``) counted 11 trunk
segments off Metal4 and Metal5, against 2,265, every one of them on
TopMetal1 (8 nets), and none below Metal4 beyond pin access. The antenna
net is a signal net that the cleanup pass had moved onto a long Metal4 wire
into a ``sg13g2_buf_1`` input (ratio 209.6 against 200).

The second version added antenna passes to the cleanup session, as the
closure round has them. The diode went in and the antenna count fell to 0,
but the routing of that pass left 40 trunk nets without wires, because the
trunks had been marked ROUTED again before it. The stage stopped on its own
check for unrouted nets. There was no time left in this pass for a third
run, so the stage stays a trial (``make trunk-trial``) and the final
database is ``10_final``. The script now keeps the trunks FIXED until the
antenna passes are done. That version has not run. To reach 0, the layers
pass also needs its range to end at Metal5, with the fixed nets' TopMetal1
guides taken out for that pass and put back before the cleanup pass.

Final names (10_named)
----------------------

The first sign-off run on ``10_final`` (stopped after a few minutes) could
not read the netlist for ``rtl``, ``structure``, ``equiv`` and
``crossings``::

    final.v:126818: ERROR: Cannot add cell `\longwire22565' because a signal
    with the same name was already created at final.v:20192

``insert_buffer`` numbers buffers and nets from one counter, so a long-wire
buffer and the net of another long-wire buffer shared a name, which a
Verilog module cannot hold. ``flow/final_names.tcl`` (stage ``10_named``)
gives each net that shares an instance's name the suffix ``_net`` (92 nets)
and writes the database, DEF and netlist again with a new extraction. No
cell or wire changes. Sign-off and the checks read ``10_named``.

Sign-off (signoff-11)
---------------------

signoff-11 is the ``signoff run signoff/kdet.toml --record -j 12`` of
``make signoff`` in this clone at commit d797bfa (2,084 s). It ends SIGNOFF
OPEN with 28 checks passed and slack open::

    setup func: -0.030 slow (5 of 26,084 endpoints, 0.067 ns in all), +1.719 typ, +2.512 fast ns
    setup shift: +5.034, +6.383, +7.122 ns
    hold func: +0.119 slow, +0.069 typ, +0.026 fast ns; shift: +0.119, +0.069, +0.026 ns
    synth_cells 91,936, placed 96,913, cell area 1.655 mm2, utilisation 71.8%, wire 6.20 m, 784,699 vias
    power 90.6 mW, IR drop 0.18% (2.21 mV), 0 router violations, 0 DRC markers, LVS clean
    clock skew 0.653 ns, port skew 0.129 ns, clock pin slew 60.8 ps
    bench 16 of 16, lines and branches 100%, mutants 29 of 30 and 18 of 20 (survivors 31, 108, 110)
    SIGNOFF OPEN kdet (not signed off): 28 passed; open: slack

The flow's extraction and sign-off agree on setup (-0.030 against
-0.0296 ns). Hold at fast rose from +0.018 to +0.026 ns.

Project checks in make signoff
------------------------------

The own checks ran after sign-off in the same ``make signoff``, which exits
with status 2 because acceptance fails:

==========================  =======  ====================================================
Check                       Time     Result
==========================  =======  ====================================================
views                       190 s    every view written
view-check                  9 s      pass at slow (0.114 ns over the spread) and fast (0.040 ns)
view-check-selftest         49 s     pass
acceptance                  62 s     FAIL, 2,233 trunk segments off Metal4 and Metal5
acceptance-selftest         522 s    pass
clock-tree                  127 s    pass, clk max 2.688 ns, mean 2.166, skew 0.879
clock-tree-selftest         71 s     pass
scan-flush                  580 s    pass, 8 chains in Verilator and Icarus
scan-flush-selftest         545 s    pass
xcheck                      25 s     pass on the RTL and the final netlist
xcheck-selftest             2 s      pass
scan-chains                 9 s      pass, 8 chains, 12,771 of 12,771 flops
scan-chains-selftest        16 s     pass
test-mode-check             5 s      pass
test-mode-check-selftest    10 s     pass
capture-test                572 s    pass, 4 patterns, every flop as the reference
capture-test-selftest       457 s    pass, exactly the 2 damaged flops fail
metal5-usage                60 s     pass
metal5-usage-selftest       72 s     pass
padding-density             129 s    pass
padding-density-selftest    30 s     pass
proof-mutant108             2 s      pass
proof-mutant108-selftest    2 s      pass
==========================  =======  ====================================================

``make acceptance`` also counted 900 pin access segments within 1.0 um of
their pin and 6,906 minimum-area patches on trunk nets, which it does not
count as misses, no padding violation and no shape on the 893 reserved
tracks. ``make integration-tables`` wrote the integration notes' tables from
these views afterwards.

Before and after
----------------

==============================  ===================  ===================
Figure                          signoff-9 (pass 5)   signoff-11 (pass 6)
==============================  ===================  ===================
Setup func slow                 -0.117 ns            -0.030 ns
Failing endpoints, total        62, 2.799 ns         5, 0.067 ns
Hold func fast                  +0.018 ns            +0.026 ns
Placed cells                    96,791               96,913
Cell area                       1.653 mm2            1.655 mm2
View check at fast              2 misses             pass
Trunk segments off Metal4/5     2,265                2,233 (11 in the trial)
==============================  ===================  ===================

Not run in this pass: the release run (``signoff run --release``) on this
database, a clean-checkout ``make signoff`` with the closure round, the
kit's extra DRC and density rules, and the trunk stage's third version.
