Record read-out, line index, register reset and trunk rule (eleventh pass)
==========================================================================

Three faults of the RTL and one of the flow were mended after the tenth
pass's sign-off (signoff-15), so the design needs a new layout. This record
covers the mends, their tests, the function checks on the new RTL and the
start of that layout. No layout of the new RTL has reached detailed routing's end yet.

RTL changes after the freeze
----------------------------

Record read-out (commit 0ef55e4). At the sustained closing rate of 27 records
a line (2 lanes), a line of one-pixel runs of different roots keeps the
single-port moment memories busy for hundreds of cycles. A closed record was
read only in a cycle without a write-back or accumulator read, and one record
was staged ahead of the classifier, so the lanes ran dry. The label table
read the lowest closed label first, so under the backlog a record with a high
label waited about 45,000 cycles. Now a waiting record read takes the port
ahead of a reading queue head while fewer than six operations wait, the queue
holds eight, and the label table reads closed records in batches.

A first version of the moments change overflowed its queue on a seeded comb
with unseeded dots between the teeth, a legal input that the unmended RTL
passes: with a backlog, a tooth's write-back found its previous one four
write-backs back, beyond forwarding, and waited while the port was free, so
the backlog never drained (a region's area came out 527 instead of 537 with
the queue assertion removed). The repaired version leaves the write-backs of
new regions that touched no other label in their line out of hazard handling,
since no later operation of the line can name them, and keeps four forwarded
sums with a write-back waiting while four others that can be named are in
stages 1 to 5. Unit synthesis (Yosys, slow library):

================  ========  ======  ========
Moments unit      Cells     Flops   Note
================  ========  ======  ========
before            16,283    3,474
first version     17,028    4,059   overflows on combs
repaired          16,636    4,079   committed
================  ========  ======  ========

Line index (commit 6be99ef). The index is counted at every sol but the first
after reset, and the ended line's own index travels with ``line_done`` to the
label table. Only the first line that ends while a gap runs waits for its
gap.

Register file (commit 99b223f). The access state is cleared from a
registered copy of ``rst_n``, and an access is acknowledged two ``clk``
cycles after it is made, only if ``rst_n`` was still high at the edge after
it. ``make reset-paths`` fails on the RTL before the change (``accessing``,
``dropped`` and the ``settings_busy`` sources in the two cones) and passes
after it.

Tests
-----

The new cases are joined to the existing twelve runs; the 4-lane ones run in
``make bench-four``. Each was run on the RTL before its mend and after it:

=======================  =====================================================  ===========
Case                     Before the mend                                        After
=======================  =====================================================  ===========
sustained                45 late reports, label exhausted, 107 of 621 lost      pass
sustained_four           21 late reports                                        pass
line_index               closing lines 6 and 11 (height 3), 3 reports wrong     pass
overrun_close            closing lines 4, 4, 5, 5 instead of 3                  pass
queue_comb_dots          first version: queue assertion, area 527 for 537       pass
queue_comb_stripes       first version: queue assertion, 22 errors              pass
queue_comb_four          first version: queue assertion, area 559               pass
writeback_comb           fourth sum or crowding rule removed: assertion         pass
=======================  =====================================================  ===========

function-1 is ``make function`` at commit 5a4a93d (``SIGNOFF_JOBS=4``)::

    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     4 of 4 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 671 s
            note: survivor 109 (control): rtl/kdet_registration.v:113: 'step_valid & rgb_inside & ~same_rgb' stuck at 1

Lines and branches are covered to 100% (1,452 and 675), and 30 of 30 and 19
of 20 mutants are caught. gatesim-synth-1 is ``signoff run --only
gatesim,equiv`` on place-11's synthesized netlist at commit ec4e754: all 12
runs pass on it from three random starts and from all ones; the final
netlist's runs and equivalence failed for want of a final database. Survivor 109 is the mutant that ``make
proof-mutant108`` proves equivalent, and that proof passes on this RTL. A
first try ran the 4-lane cases as an extra sign-off bench; sign-off's mutants
read the RTL with its parameters resolved and could not build it (``Parameter
not found: 'MUL_LANES'``), so they moved to ``make bench-four``. Gate
simulation and equivalence need the new netlists and have not run.

Trunk rule
----------

The rule is now given to every trunk net before each stage routes, and the
trunk stage's passes that route trunks alone add Metal5 bands of 0.62 um
round the reserved tracks (commit 34496d0). Probes on copies of a flow run on
the RTL before the mends (``make route`` in a clone at commit 893abf9, outside
the record's runs):

=========================  ==============  ================================  ============
First pass on 7_groute     Router markers  Trunk Metal5 on 4n / 4n+1, 4n+3   New count
=========================  ==============  ================================  ============
rule kept, no bands        296             98.5 mm / 0                       0
rule kept, bands           297             98.5 mm / 0                       0
rule removed, no bands     265             30.6 mm / 67.8 mm                 5,703
rule removed, bands        269             98.3 mm / 0.3 um                  3
=========================  ==============  ================================  ============

The router already keeps a trunk with the rule off tracks 4n+1 and 4n+3, so
the 114.3 um of signoff-15 most likely came from trunks without the rule.
``leaf_buffer_trunk_registers`` left 2 trunks without it on the clock stage's
database and none with the new call (1,201 of 1,201). The markers are trunk
against supply on Metal4, since the probe skipped the trunk cells' moves. The
acceptance self test passed 11 of 11 damaged copies on that run's
``8_route``. The trunk stage and the setup ECO have not run with these
changes.

Flow
----

The closure round now ends on its global routes (commit cd96539): the trunk
stage takes every wire away and routes again, so the round's full reroute
only fed a report. The synthesis key now follows the top and the RTL files of
``design.json`` and not the bench's runs (commit f6ca788).

Layout of the new RTL
---------------------

place-10 to groute-8 ran ``make route`` at 12 threads on the first version of
the read-out change and were stopped in detailed routing when the repair came.
place-11 onwards is ``make route`` at 12 threads on the committed RTL (the
content of commit f6ca788 for every flow input), in a clone with its own build
folder. Its key files were written again with the key of commit f6ca788 when
the synthesis key changed; the stages' inputs were the same. The cells
entering placement fill 54.83% of the frozen core against the check's 55%
(53.04% before the mends). After placement the one failing path is the gap
pass's ``pass_pair`` into ``equiv_a_write_data`` (-0.160 ns). After the clock
stage two paths fail, ``u_classifier`` lane 0 into ``elongated`` (-0.255 ns)
and the same ``pass_pair`` path (-0.22 ns). On place-10 the fourth
forwarded sum's pick (``pick_eldest``) was the worst class at global routing
(-0.17 ns). groute-9 reached 0 overflow with no GRT-0273, and after its
repair the worst class is the record read into the rebase products
(``u_moment2`` read data into ``in_shift_su``, -0.418 ns), which the unmended
RTL has as well.

Detailed routing and repair round
---------------------------------

route-6 is ``make final`` at 12 threads continued in the same build folder
from groute-9, with every stage key equal to that of the flow inputs of
commit 2ca4318. Detailed routing ended with 0 router markers after 9
iterations in 1 h 44 min (6,664,541 um of wire, 100 antenna nets). The
repair round's reading of its extraction (``9_eco``, flow SDC, slow
corner) is -1.417 ns, -132.381 ns total, hold -0.008 ns, with 659
electrical violators. The worst paths are all in the label table and are
weak cells driving long wires::

    pass_pair[0]      -> equiv_a_write_data[4]   -1.417  (a22oi_1 into 0.136 pF, 1.44 ns)
    batch_empty       -> batch[144]              -1.186
    batch_empty       -> batch[16]               -1.183
    pass_pair[3]      -> equiv_a_write_data[0]   -1.040
    scan_label[4]     -> close_truncated         -1.013
    seeded[43]        -> scan_label[0]           -0.992
    u_equiv.a_read_data[1] -> translate_root[2]  -0.946

The round's sizing on the extraction left -0.829 ns, -1.157 ns total and
hold +0.030 ns (608 cells new, resized or moved); its full reroute ended
with 0 router markers and 59 antenna nets, and its antenna passes took
them to 6, 2 and 0. On its own extraction of ``9_final`` (eco-8) the round
reads -1.038 ns, -52.170 ns total, hold +0.018 ns, 660 electrical violators
and 0 antenna nets. One path is far from the others: the gap pass's
``pass_pair[0]`` into ``equiv_a_write_data[4]`` at -1.038 ns; the next are
``u_labeler.dec_loser[3]`` into the label table's ``seeded`` bits at
-0.496 ns and less. The excerpt ``runs/eco8-excerpt.txt`` holds the round's log lines, worst
paths and first electrical violators (the worst slew 1.82 ns against
1.20 ns, in the label table), and ``runs/route6-eco8.png`` is the routed
database ``9_final`` (Metal4, Metal5 and TopMetal1 over the placement
blockages). The stages up to ``9_final`` were kept in the build folder, and ``make
final`` continued from them at 12 threads, every stage key again equal to
that of the flow inputs of commit 2ca4318.

Closure round and trunk stage
-----------------------------

closure-5 is the closure round on eco-8's database. Its first part
(``10_prepare``) removed four clock buffers without loads and tried
stronger buffers above the latest clock sink: the latest ``clk`` sink went
from 3.099 ns to 3.011 ns after three kept steps, earliest 2.171 ns, at
the flow's extraction, against a target of 2.64 ns that it could not reach.
Its second part (``10_closure``) read -1.038 ns on the extraction with the
0.5 ns port hold margin (hold -0.458 ns), sized to -0.945 ns, put 143
long-wire buffers beside logic gates that drove long wires (130 of them in
the label table, 40 of them ``buf_8`` for loads 250 um or more away) and
repaired hold (172 endpoints, 3 buffers). On its global routes, without the
port margin, it reads +0.663 ns setup, 0.000 ns total and -0.327 ns hold
(577 cells new, resized or moved).

trunk-7 is the trunk stage on that database. Its global routing did not
converge as it had on the old RTL (20 extra iterations in 5 min 22 s): it
ran 50 extra iterations three times, each time giving up the rule's cost
for one trunk net (GRT-0273 on ``clknet_0_clk_regs``,
``clknet_7_30_0_clk_regs`` and ``clknet_4_3_0_clk_regs``; the nets keep the
rule in the database, and the detailed router applies it), and ended with 0
overflow after 43 min 26 s. The trunks' first pass ended with 0 markers
(318 s); one trunk, ``clknet_4_15_0_clk``, was over the antenna ratio, took
a diode and was routed again (0 markers, 282 s). The pass of every other
net around the fixed trunks took 18 iterations and 5,974 s to 0 markers
(61,428, 24,689, 20,220, 1,617, 171, ... 6, 0), with 6,739,119 um of wire.
Its antenna passes took 130 antenna nets to 2 and then 0, without a trunk
to route again.

Setup ECO and final database
----------------------------

eco-9 is the setup ECO stage on trunk-7's database. On the trunk stage's
extraction the design read -0.938 ns, -37.065 ns total and hold
-0.003 ns. Sizing (109 cells new, resized, moved or reconnected) left
one path at -0.562 ns, into ``u_label_table.free_label[4]``: the
long-wire buffer ``longwire23134`` (``buf_8``), placed beside its driver
``u_label_table._25878_``, drove net ``_15501_`` to a register 800 um
away over 5,505 um of wire (1,730 um of Metal2, 2,991 um of Metal3,
785 um of Metal4, across the die from x = 9.6 to 1,902 um), 0.975 pF and
1.343 ns of wire delay with a slew of 2.54 ns at the register. Sizing
cannot mend a route, and in a probe on the same database neither
destroying the net's wire nor connecting its driver's pin again gave it
new global routes (the incremental global routing rerouted 0 nets), while
a new net on the same pins got guides along the direct span (x = 1,087 to
1,908 um, y = 907 to 943 um, mostly Metal5). The stage therefore now
replaces each net on a path under its sizing margin whose routed length
is over twice its half-perimeter plus 100 um by a new net on the same
pins (commit fac49ad). On eco-9 that was this one net. The stage's
routing of 2,390 nets took 2,238 s to 0 markers, and its antenna pass took
3 antenna nets to 0 without changing a trunk.

On the final database's own extraction (``12_final``, flow SDC, slow
corner) the design reads -0.134 ns, -0.349 ns total, hold +0.029 ns, 642
electrical violators against the flow's 1.20 ns transition limit and 0
antenna nets. Seven endpoints miss, all from ``u_labeler.prev_write_label[0]``
into the label table's flags of labels 94, 222 and 134. On the worst
path an ``inv_1`` (``u_label_table._5348_``) drives 0.372 pF with 1.778 ns
and a ``buf_1`` (``fanout14300``) 0.176 pF with 1.256 ns: weak cells on
long wires of nets that the stage routed again around the changed cells,
whose new wires its sizing could not see. ``runs/eco9-excerpt.txt``
holds the stage's log lines, the worst path before and the misses after,
and ``runs/final-eco9.png`` is ``12_final`` (Metal4, Metal5 and TopMetal1
over the placement blockages).

Sign-off of the new RTL's final database
----------------------------------------

signoff-17 is ``signoff run signoff/kdet.toml --record --out
build/signoff/kdet -j 9`` on eco-9's ``12_final`` (signoff 1.6d), with
``make own-checks`` beside it; both are the two halves of ``make
signoff``, started by hand so that they ran side by side. It ends
SIGNOFF FAIL: 26 checks pass, and rtl, slack and electrical fail.

- Setup WNS, func mode: slow -0.134 ns (7 of 27,387 endpoints, -0.349 ns
  in all, as the flow read it), typical +1.784, fast +2.521 ns. Shift mode:
  +5.706, +6.802 and +7.402 ns.
- Hold WNS: +0.126 ns slow, +0.069 typical, +0.029 fast in both modes.
- Electrical: 5 of 19 items pass. Slew 3.364 ns against 2.507 ns at
  ``u_cfg_port.hold_wdata[20]`` (slow and typical), capacitance over
  300 fF on three pins (``u_label_table._5348_/Y`` 371.9 fF), and fanout 16
  against 8 on the root buffers of two cloned clock gates in
  ``u_registration``.
- rtl: the final netlist does not match the RTL: 2 outputs unmatched
  (``map_sol``, ``map_valid``), 405 registers whose next state differs
  (``u_moments.sum_record`` and ``acc_record`` and the read-out queue's
  registers), 950 RTL registers without a partner (the label table's
  ``touched``, ``seeded`` and ``in_use`` flags among them). In the same
  run equiv against the synthesized netlist passes 6 of 6 and gatesim
  passes 24 of 24 on the final netlist. The cause has not been found.
- Passing: lock, design, size (93,469 cells in the synthesized netlist),
  bench 16 of 16, coverage 100% of lines and branches, mutants 100% and
  95%, gatesim, equiv, structure, crossings, placement, macros, grid,
  routing (6,712,275 um of wire, 0 router violations), antenna, power
  90.9 mW, IR drop 0.222% (2.67 mV on VDD), DRC 0 markers, LVS, corners,
  parasitics, clocks (clock pin slew 58.8 ps at typical), sdc, constrained,
  exceptions, goals.

``make own-checks`` passes every check but ``make clock-tree``: clk
insertion delay 3.073 ns max, 2.452 mean, 2.156 min, skew 0.918 ns against
2.7 ns (latest register ``u_labeler.dec_tone[1]``); reg_clk 1.077 ns max.
``make acceptance`` passes: 1,670 trunk nets, all 1,670 with the
double-spacing rule, 0 clock trunk segments off Metal4 and Metal5, 0 trunk
shapes on Metal5 closer than 0.42 um to a wire on a reserved track, 0
padding violations and 0 shapes on reserved tracks. The view check passes
at slow and fast (least slack over the spread 0.091 ns), and the scan
chains (8 chains, 13,410 of 13,410 flops), test-mode, reset-path, scan
flush, capture, X-propagation, Metal5 usage and padding density checks
and their self tests pass.
