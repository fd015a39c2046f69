Third closure pass: the pair lookup from registered copies, port buffers
========================================================================

This pass took the RTL of commit e842cea, whose label table looks the gap
pass's next pair up from registered copies, through the whole flow with the
port buffers of commit 8b10e80, at 12 threads (the flow's new default on
this 15-core machine). It began as ``make signoff SIGNOFF_FLAGS="--record
--release"`` in a clean clone with an empty build folder, which stopped in
global routing after 63 minutes (below); the stage was mended in commit
7eb2dcf and ``make final`` went on from the clock stage's database in the
same folder.

RTL change and its checks
-------------------------

The reason is the path report of the second closure pass
(``2026-12-24-closure-pass2.rst``): its three worst endpoints started at
``u_label_table.pass_pair[0]``, which reached the pair registers through an
adder and three fan-out buffers (0.86 ns) before the 128-way lookup. The
pair looked up ahead (``passing ? pass_pair + 1 : 0``) is now held in
registers loaded from the pass counter's next state: eight 4-bit copies,
one for each bank of 16 pairs, and a 3-bit copy for the bank select. The
pass counter's next state is one combinational block that the gap state
machine loads from too.

Yosys's ``opt_merge`` joined the eight copies into one (4 of the 32 flops
were left in a first synthesis), although the RTL marks them ``keep``. The
synthesis script now sets ``keep`` on the flop cells of such registers
before generic synthesis (9 cells), and all 35 flops stay.

Checks on the new RTL, before the flow:

* ``signoff run --only lock,design,bench``: bench 16 of 16 items.
* ``gatesim`` (24 of 24), ``coverage`` (4 of 4), ``mutants`` (2 of 2: the
  same three survivors as before, now numbered 30, 108 and 110),
  ``structure`` (7 of 7) and ``crossings`` (8 of 8) on the new RTL and its
  synthesized netlist, in a run whose configuration pointed ``[files]
  synth`` at a scratch synthesis. Its ``equiv`` and ``rtl`` checks compared
  with the previous final database, of the old RTL, and failed as they must
  (the 35 new registers had no partner there); they ran again in the
  release run below on the new final database.

Synthesis and placement (place-7)
---------------------------------

Synthesis gave 88,630 cells (75,711 without the buffers that ABC inserts;
75,043 in the units' count, label table 33,784), against 88,231 and 75,359
before. The placement stage put a ``sg13g2_buf_4`` at 117 inputs and 122
outputs after the scan stitch. Placement with ideal clocks read::

    place wns -0.342 tns -3.182 hold_wns -0.666

against +0.134 ns in place-6. The pair registers are gone from the worst
paths; the worst now run from ``u_label_table.passing`` into
``translate_root`` (the map lookup's select, 2.5 ns of fan-out buffers
before the decode), from ``u_classifier.g_lane[0].acc_e`` into
``elongated`` and from ``u_moments.pick_previous`` into the accumulators.

Clock tree (cts-7)
------------------

::

    clock gate clones: 38
    registers moved from trunk nets to leaf nets: 20
    clk balance pass 4: 111 branches, slowest 2.728 ns, fastest 2.529 ns, 0 delay buffers added
    SRAM input pins given a buffer of their own for hold: 325
    cts wns -0.487 tns -6.374 hold_wns 0.027

The branches came out 0.13 ns slower than in cts-6 (2.600 and 2.400 ns).

Global routing (groute-6, groute-6b)
------------------------------------

groute-6, in the clean-clone run, stopped 63 minutes after the start of
``make signoff``::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _00586_. ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_moments._3271_/Y'
        and net '_65782_' at grid (1364400, 378000): found route to 1 pins, expected 2
    Error: global_route.tcl, 32 RSZ-0074

The stage timed the design on global routes again inside the incremental
session in which the first repair and the chain removal had changed and
moved cells; 459 nets had no route that could be restored from their
guides. Commit 7eb2dcf closes that session (legalization and rerouting of
the changed nets) before the estimate and opens a second one for the sizing
and hold repair. ``make final`` then went on from the clock stage in the
same folder (groute-6b)::

    global_route wns -0.979 tns -86.210 hold_wns -0.811
    global_route_repaired wns -0.821 tns -20.195 hold_wns -0.047

No overflow. The worst endpoints after repair: ``u_moments.pick_previous``
into ``acc_sv_top`` (-0.82 ns), the read capture flops of
``u_labeler.u_prev_line`` behind the SRAM's 7.0 ns clock-to-output
(-0.81 ns), the moment memory's read register into ``in_shift_area``
(-0.56 ns) and ``passing`` into ``translate_root`` (-0.48 ns).

Detailed routing (route-4)
--------------------------

0 violations after 27 iterations in 86 minutes at 12 threads (52,093,
24,070 and 22,000 violations after the first three); route-3 took 16
iterations in 104 minutes at 8 threads. The repair round's extraction of
the routed database::

    routed: setup -0.582 ns, total -59.734 ns, hold 0.020 ns, electrical 253, antenna nets 78

against -0.846 ns in route-3. Its worst endpoints are ``passing`` into
``translate_root`` (-0.58 ns), the ``u_prev_line`` read capture flops
(-0.57 ns) and ``u_labeler.prev_write_label`` into the free label and the
seeded flags (-0.50 ns).

Repair round and final database (eco-6)
---------------------------------------

The round (``flow/eco.tcl``, sizing and pin swaps only on the extraction)
read -0.582 ns and repaired to an estimate of -0.552 ns (16 hold buffers,
133 diodes, 6 jumpers); what it could not reach is the ``u_prev_line``
class below, which no sizing on the data side closes. It unrouted all
91,969 signal nets and routed again to 0 violations (79 minutes), found 49
antenna nets on the new wires, added diodes for them and routed the 83 new
or moved cells. The extraction of the final database::

    eco_1: setup -0.505 ns, total -8.533 ns, hold 0.031 ns, electrical 273, antenna nets 6

(electrical counts the flow SDC's 1.2 ns transition limit, tighter than
Liberty's). The 20 worst endpoints (``final-paths.png``, from
``flow/worst_paths.tcl`` on the final database and its SPEF)::

    1      -0.505     45  u_label_table.passing$_DFF_PN0_/Q               u_label_table.translate_root[5]$_DFF_PN0_/D
    2-8    -0.501 .. -0.376  the same start, translate_root[0..7]
    9      -0.365      6  u_labeler.u_prev_line.g_512x32.u_macro/A_DOUT[1] u_labeler.u_prev_line.a_read_data[1]$_DFFE_PP_/D
    10-12  -0.364 .. -0.305  the same macro, A_DOUT[0], [3], [4]
    13     -0.286     45  u_moments.pick_previous$_DFF_P_/Q               u_moments.acc_sv_top$_DFFE_PP_/D
    15     -0.268     16  u_labeler.prev_write_label[3]$_DFF_P_/Q         u_label_table.in_use[75]$_DFF_PN0_/D
    16-18  -0.260 .. -0.212  the same start, seeded[15], [203], [143]

In the picture the ``passing`` flop sits in the north-east of the label
table and its select runs west to the map lookup beside ``u_equiv``.

The read capture flops of ``u_prev_line``
-----------------------------------------

A session on the routed database with its extraction (the flow's SDC and
corners, ``/tmp`` script outside the flow, 2 threads) read the slack at the
read capture flops of three memories::

    u_labeler.u_prev_line.a_read_data*: 9 flops, setup into D -0.572, setup from Q 6.240, hold at D 0.248
    u_registration.u_trc_line.a_read_data*: 18 flops, setup into D 0.459, setup from Q 2.361, hold at D 0.243
    u_moments.u_moment2.read_data*: 72 flops, setup into D 0.554, setup from Q -0.156, hold at D 0.285

The path into ``u_prev_line``'s capture flops is the macro's clock-to-output
at slow (7.02 ns into 27 fF) and 0.53 ns of wire buffers and the bypass
select. Its clock pin ``A_CLK`` is reached at 2.90 ns and the flops at
2.04 ns, so 0.86 ns of skew counts against the path, and the flops have
6.24 ns in hand on their outputs. The cause is the tree, not the logic: the
macro's clock pin sits on a leaf buffer that drives 0.25 pF at the end of
the branch. Delaying those nine flops' clock by about 0.6 ns (a delay cell
on their leaf pins, as a scripted step after the tree) or giving the macro's
clock pin an earlier leaf would close this class; hold at their D pins
(0.248 ns) then needs the hold repair that the clock stage already runs.
This is the next step for it; it was not run in this pass.

Sign-off of the final database (signoff-6)
------------------------------------------

A first ``signoff run --record --release`` was refused (``CI and releases
compare figures with the record; write it in a run of your own``). A
``--record`` run was then stopped after seven minutes, when its electrical
check failed only on the pending row ``kdet:electrical``, under which
nothing failed any more; the row was removed. signoff-6 is ``signoff run
signoff/kdet.toml --record -j 12`` on ``9_final`` (39 minutes)::

    setup func: -0.505 slow, +2.332 typ, +2.906 fast ns; shift: +4.578, +5.998, +6.808 ns
    hold func: +0.127 slow, +0.067 typ, +0.029 fast ns; shift: +0.127, +0.066, +0.029 ns
    synthesized 87,927 cells, placed 91,932, cell area 1.614 mm2, utilisation 70.6%, wire 5.74 m, 738,087 vias
    power 90.3 mW, IR drop 0.22% (2.67 mV), 0 router violations, 0 DRC markers, LVS clean
    clock skew 0.711 ns, clock pin slew 131 ps at typical
    bench 16 of 16 (16.2 s), lines and branches 100%, mutants 29 of 30 and 18 of 20
    SIGNOFF OPEN kdet (not signed off): 27 passed; open: antenna, slack

``equiv`` (6 of 6) and ``rtl`` (7 of 7) pass on the new RTL and its final
netlist, with the 35 copy registers matched by name. ``electrical`` passes
every item, ``port_buffers`` included: hold repair put delay cells between
some inputs and their port buffers, and tie cells drive the two constant
map bits. Open: slack (the classes above) and antenna (6 nets, worst
net16248 on Metal3 at ``fanout16244/A``, ratio 347.4 against 200; two of
them on clock gate clones' pins).

Project checks on the final database, run one after another after
signoff-6 started:

* ``make views``: every view written (541 s).
* ``make acceptance``: 2,293 clock trunk segments off Metal4 and Metal5
  beyond pin access, 863 within 1.0 um of their pin, padding violations 0,
  reserved-track overlaps 0 on 893 tracks; FAIL. Its self test passed.
* ``make clock-tree``::

      clk: 12700 sinks, insertion delay min 2.010 mean 2.181 max 2.757 ns, skew 0.747 ns, latest u_moments.queue_run\[2\]\[83\]$_DFFE_PP_/CLK
      reg_clk: 84 sinks, insertion delay min 0.896 mean 0.956 max 1.052 ns, skew 0.155 ns
      CLOCK TREE FAIL

  Over the 2.7 ns limit again (2.493 ns in the second pass). The same
  register was the latest sink at the clock stage (2.988 ns). Its self
  test passed.
* ``make scan-flush`` and its self test passed.
* Not run on this database: ``make xcheck``, the view check, the scan-chain,
  test-mode and capture checks, the two risk analyses and the mutant 108
  proof; they were stopped or not reached before the end of the session.

Pictures of the final database: ``final-units.png``, ``final-congestion.png``
(global routing of this pass), ``final-paths.png`` and ``layout.png``.
