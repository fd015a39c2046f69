Runs
====

Stage reached, setup WNS and TNS at the slow corner, hold WNS, overflow,
DRC count and standard-cell area (fill left out). Timing comes from the
flow's SDC: ideal clocks and placement estimates at placement, propagated
clocks from the clock stage on, global-routing parasitics at global routing.
Overflow is the global placer's density overflow at placement and the global
router's total overflow later. Records: ``2026-12-23-placement.rst``,
``2026-12-23-clock-tree.rst``, ``2026-12-23-global-route.rst``,
``2026-12-23-first-signoff.rst``, ``2026-12-23-eco-trial.rst``. route-1 is the flow's reading of its own
extraction (one nominal RC for both corners, flow SDC); signoff-1 is
sign-off's, with maximum RC at the slow corner and minimum at the fast one,
hold at the fast corner, and DRC from KLayout.

==========  ========  ==========  ==========  =========  =========  =====  ==========  ===============================
Run         Stage     WNS (ns)    TNS (ns)    Hold (ns)  Overflow   DRC    Area (mm²)  Change
==========  ========  ==========  ==========  =========  =========  =====  ==========  ===============================
place-1     place     -3.175      -2616.3     n/a        0.62%      n/a    1.630       first flow run, 4 lanes
place-2     place     -0.528      -231.7      n/a        0.099      n/a    1.448       2 lanes, reset tree sized up
place-3     place     -0.895      -172.9      n/a        0.099      n/a    1.447       root-map reset flop, full repair
place-4     place     -1.343      -7.8        -0.665     0.099      n/a    1.474       label decodes out of tree paths
place-4b    place     -0.154      -0.93       -0.664     0.099      n/a    n/a         rebuffer chains removed (trial)
place-5     place     -0.238      -1.63       -0.665     0.099      n/a    1.473       chain removal in the flow
cts-1       cts       -2.388      -226.2      -1.154     n/a        n/a    n/a         stock tree, 1.45-3.99 ns latency
cts-2       cts       -1.442      -5.00       +0.031     n/a        n/a    n/a         balanced branches, 90-cell chain
cts-3       cts       -0.161      -0.96       +0.031     n/a        n/a    n/a         rebuffer chains removed
groute-1    groute    n/a         n/a         n/a        no conv.   n/a    n/a         trunks across macro rows
cts-4       cts       -0.095      -0.48       +0.025     n/a        n/a    1.577       tree buffers centred on loads
groute-2    groute    -1.998      -616.5      -0.265     0          n/a    n/a         reserve 0.65/0.5/0.15, detours
groute-3    groute    -0.261      -0.695      +0.030     0          n/a    1.582       reserve 0.3/0.25/0.1, repair
route-1     route     -0.991      -186.2      -0.013     0          0      1.582       18 iterations, extracted
signoff-1   final     -1.734      -846.1      -0.034     0          0      1.582       full sign-off, no ECO round
eco-1..3    eco       n/a         n/a         n/a        n/a        n/a    n/a         stopped: DPL-0011, DRT-1231
place-6     place     +0.134      0.000       n/a        0.099      n/a    1.492       sign-off corners and RC, margin 0.3
cts-5       cts       -0.025      -0.025      +0.025     n/a        n/a    n/a         gates over 256 registers cloned
cts-span    cts       -0.027      -0.027      +0.025     n/a        n/a    n/a         trial: also gates over 400 um
groute-4    groute    -0.479      -5.628      +0.028     0          n/a    n/a         repaired with margin 0.1
route-2     route     -0.817      -70.835     -0.026     0          0      1.611       18 iterations, flow extraction
signoff-2   route     -0.817      -70.82      -0.026     0          0      1.611       full sign-off of the routed db
eco-4       final     -2.519      -223.16     +0.026     0          0      1.614       repair round, full reroute
signoff-3   final     -2.519      -223.2      +0.026     0          0      1.614       full sign-off --record, final db
cts-6       cts       -0.030      -0.030      +0.030     n/a        n/a    n/a         clones by spread, trunk moves
groute-5    groute    -0.663      -6.976      +0.030     0          n/a    n/a         repaired with margin 0.1
route-3     route     -0.846      -80.06      +0.021     0          0      1.614       16 iterations, flow extraction
signoff-4   route     -0.846      -80.06      +0.024     0          0      1.614       layout, decks, timing of routed db
eco-5       final     -0.593      -2.818      +0.029     0          0      1.617       sizing-only round, full reroute
signoff-5   final     -0.593      -2.818      +0.033     0          0      1.617       full sign-off --record, final db
signoff-5b  final     -0.593      -2.818      +0.033     0          0      1.617       same, stale clocks row removed
place-7     place     -0.342      -3.182      -0.666     0.099      n/a    1.492       pair lookup copies, port buffers
cts-7       cts       -0.487      -6.374      +0.027     n/a        n/a    n/a         as cts-6, 12 threads
groute-6    groute    n/a         n/a         n/a        0          n/a    n/a         stopped: RSZ-0074 after GRT-0304
groute-6b   groute    -0.821      -20.195     -0.047     0          n/a    n/a         changed nets routed before retiming
route-4     route     -0.582      -59.734     +0.020     0          0      n/a         27 iterations, flow extraction
eco-6       final     -0.505      -8.533      +0.031     0          0      1.614       sizing-only round, full reroute
signoff-6   final     -0.505      -8.533      +0.029     0          0      1.614       full sign-off --record, OPEN
place-8     place     +0.211      0.000       -0.659     0.099      n/a    1.525       own pass lookup, pick copies
cts-8       cts       +0.107      0.000       +0.026     n/a        n/a    n/a         macros clocked earlier
groute-7    groute    -0.832      -11.746     -0.019     0          n/a    n/a         repaired with margin 0.1
route-5     route     -0.714      -77.144     +0.012     0          0      n/a         22 iterations, flow extraction
eco-7       final     -0.261      -2.127      +0.024     0          0      1.648       two antenna passes, full reroute
signoff-7   final     -0.261      -2.125      +0.024     0          0      1.648       make signoff --record, FAIL
signoff-8   final     -0.261      -2.125      +0.024     0          0      1.648       release run, FAIL on slack
closure-1   final     -1.366      -9.783      +0.031     0          n/a    n/a         global-route repair, stopped
closure-2   final     -1.050      -2.595      +0.028     0          n/a    n/a         same, every cell free, stopped
closure-3   final     -0.118      -2.804      +0.018     0          0      1.653       clock fixes, port hold, reroute
signoff-9   final     -0.117      -2.799      +0.018     0          0      1.653       make signoff --record, OPEN
signoff-10  final     -0.117      -2.799      +0.018     0          0      1.653       release run, FAIL on slack
place-9     place     +0.094      0.000       -0.670     0.0997     n/a    1.524       pick copies kept, 3 threads
closure-4   final     -0.030      -0.068      +0.026     0          0      n/a         long-wire buffers, reroute
trunk-1     final     -0.039      -0.100      +0.022     0          0      n/a         trunk passes (trial), 1 antenna
trunk-2     final     n/a         n/a         n/a        0          n/a    n/a         stopped: 40 trunks lost wires
signoff-11  final     -0.030      -0.067      +0.026     0          0      1.655       make signoff --record, OPEN
trunk-3     final     -0.040      -0.103      +0.022     0          0      n/a         trunks on Metal4-5, 0 off them
eco-1       final     -0.012      -0.019      +0.031     0          0      n/a         sizing and swaps, set aside
eco-2       final     +0.144      0.000       +0.031     0          0      n/a         sizing only, incremental route
signoff-12  final     +0.144      0.000       +0.031     0          131    1.655       make signoff --record, FAIL
eco-3       final     +0.147      0.000       +0.031     0          0      n/a         setup ECO on closure-4
signoff-13  final     +0.147      0.000       +0.031     0          0      1.655       make signoff --record, PASS
signoff-14  final     +0.147      0.000       +0.031     0          0      1.655       release run, PASS
trunk-4     final     n/a         n/a         n/a        0          n/a    n/a         stopped: 77 trunk markers left
probe-40    groute    n/a         n/a         n/a        n/a        n/a    n/a         trunks alone, 40 it.: 2 markers
trunk-5a    final     n/a         n/a         n/a        no conv.   n/a    n/a         streets cut, stopped (GRT-0273)
trunk-5b    final     n/a         n/a         n/a        0          n/a    n/a         first pass: 2 markers, stopped
trunk-5c    final     n/a         n/a         n/a        0          n/a    n/a         with strips: 4 markers, stopped
trunk-5d    final     n/a         n/a         n/a        no conv.   n/a    n/a         two rows at both edges, stopped
trunk-5e    final     n/a         n/a         n/a        no conv.   n/a    n/a         two rows at top edges, stopped
trunk-5     final     n/a         n/a         n/a        0          0      n/a         routed, 2 trunks open after ant.
probe-ant   final     n/a         n/a         n/a        n/a        n/a    n/a         antenna passes: 3 trunks changed
probe-mend  final     n/a         n/a         n/a        n/a        15     n/a         3 trunks routed again: 5 on trunks
probe-step  final     n/a         n/a         n/a        n/a        0      n/a         1st antenna pass in steps
probe-p2    final     n/a         n/a         n/a        n/a        n/a    n/a         2nd antenna pass in steps
probe-dio   final     n/a         n/a         n/a        n/a        0      n/a         trunk diodes, first pass again
trunk-6     final     n/a         n/a         n/a        0          0      n/a         trunk diodes alone, wires kept
eco-4       final     +0.046      0.000       +0.023     0          0      n/a         setup ECO on trunk-6
signoff-15  final     +0.046      0.000       +0.023     0          0      1.658       make signoff --record, PASS
signoff-16  final     +0.046      0.000       +0.023     0          0      1.658       release run, PASS
place-10    place     +0.119      0.000       -0.667     0.0986     n/a    1.573       read-out change, first version
cts-9       cts       +0.018      0.000       +0.030     n/a        n/a    n/a         rule on 1,641 trunk nets
groute-8    groute    -0.171      -1.012      -0.015     0          n/a    n/a         -1.029 before repair, stopped
place-11    place     -0.160      -0.160      -0.671     0.0989     n/a    1.578       three RTL mends, 54.83% entering
cts-10      cts       -0.255      -0.473      +0.030     n/a        n/a    n/a         rule on 1,673 trunk nets
groute-9    groute    -0.418      -3.933      -0.001     0          n/a    n/a         repaired, -1.061 before repair
route-6     route     -1.417      -132.381    -0.008     0          0      n/a         9 iterations, flow extraction
eco-8       final     -1.038      -52.170     +0.018     0          0      n/a         repair round, three antenna passes
closure-5   groute    +0.663      0.000       -0.327     n/a        n/a    n/a         143 long-wire buffers, global routes
trunk-7     final     -0.938      -37.065     -0.003     0          0      n/a         trunk stage, 3 GRT-0273, 0 markers
eco-9       final     -0.134      -0.349      +0.029     0          0      n/a         setup ECO, 1 detoured net replaced
signoff-17  final     -0.134      -0.349      +0.029     0          0      1.731       sign-off of eco-9, FAIL
place-12    place     -0.160      -0.160      -0.671     0.0989     n/a    1.578       RTL register names, as place-11
cts-11      cts       -0.255      -0.473      +0.030     n/a        n/a    n/a         tree 1, as cts-10, 3.096 ns max
groute-10   groute    -0.418      -3.933      -0.001     0          n/a    n/a         tree 1, repaired, as groute-9
route-7     route     -1.328      -125.301    +0.002     0          0      n/a         tree 1, 97 antenna nets
eco-10      final     -1.099      -14.666     +0.023     0          0      n/a         tree 1, repair round, 652 electrical
closure-6   groute    +0.677      0.000       -0.329     n/a        n/a    n/a         tree 1, 159 long-wire buffers
cts-12      cts       -0.312      -0.586      +0.030     n/a        n/a    n/a         tree 2, 2.774 ns max, fanout 8
groute-11   groute    -0.195      -0.665      +0.021     0          n/a    n/a         tree 2, repaired, -1.195 before
route-8     route     -1.389      -273.899    +0.001     0          0      n/a         tree 2, 90 antenna nets
place-13    place     -0.160      -0.160      -0.671     0.0989     n/a    1.578       thirteenth pass, as place-12
cts-13      cts       -0.312      -0.586      +0.030     n/a        n/a    n/a         tree 2, as cts-12
groute-12   groute    -0.195      -0.665      +0.021     0          n/a    n/a         tree 2, as groute-11
route-9     route     -1.389      -273.899    +0.001     0          0      n/a         as route-8, 21 iterations
eco-11      final     -0.684      -68.965     +0.020     0          0      n/a         repair round, 2 antenna passes
closure-7   groute    +0.724      0.000       -0.581     n/a        n/a    n/a         insertion step 2.655 to 2.419 ns
trunk-8     groute    n/a         n/a         n/a        0          n/a    n/a         first pass: 13 markers, stopped
==========  ========  ==========  ==========  =========  =========  =====  ==========  ===============================

From place-6 on, the flow times setup at the slow corner and hold at the
typical and fast corners with sign-off's capacitance scaling and the
technology LEF's via resistance (``2026-12-24-correlation.rst``), the
outline is the frozen 2401.44 x 1500.66 um die, and the record of each run
is ``2026-12-24-closure.rst``. cts-span is a trial of a second cloning rule
on the same placement, outside the committed flow
(``2026-12-24-clock-gates.rst``). groute-4 read -0.890 ns before its repair.
cts-6 onwards is the second closure pass from an empty build folder, with
the clock stage and repair round of commits d891ce4 and 6ac62c6
(``2026-12-24-closure-pass2.rst``); groute-5 read -1.118 ns before its
repair, and route-3 is the repair round's extraction of the routed
database (hold at fast; signoff-4 reads the same setup figure).
place-7 onwards is the third closure pass (``2026-12-25-closure-pass3.rst``)
on the RTL of commit e842cea (the gap pass's pair lookup from registered
copies) with the port buffers of commit 8b10e80, at 12 threads. It began as
``make signoff`` in a clean clone with an empty build folder; groute-6
stopped there, and groute-6b onwards ran with the global routing stage of
commit 7eb2dcf in the same folder. groute-6b read -0.979 ns before its
repair.
place-8 onwards is the fourth closure pass (``2026-12-25-closure-pass4.rst``),
``make signoff`` in one piece in a clean clone at commit ad8b9b6 with an
empty build folder and 12 threads: 4 h 44 min to the final database, 31
minutes of sign-off and 20 minutes of project checks, 5 h 36 min (20,169 s)
in all. It exits with status 2, since sign-off fails and four project
checks fail (acceptance, clock-tree, view-check and its self test). groute-7 read
-1.650 ns before its repair. signoff-7 fails only on the stale pending row
``kdet:antenna``, which was then removed. signoff-8 is ``signoff run
--release`` on the same database at commit 60c7c4e (1,951 s).

closure-1 to signoff-10 are the fifth closure pass
(``2026-12-25-closure-pass5.rst``): closure rounds on the final database of
eco-7. closure-1 and closure-2 time global routes (hold with 0.5 ns of port
margin) and were stopped; closure-3 is the kept round, on the flow's
extraction. place-9 places the RTL with the operand pick copies (commit
313da75) in a build folder of its own at 3 threads. A clean clone at commit
4622d6d then ran ``.ci/run`` with an empty ``HOME`` and passed in 45 minutes:
model checks, bench 16 of 16, coverage, mutants (survivors 108 and 110), the
placement at 12 threads, which repeated place-9 exactly (+0.094 ns, 91,246
instances), the floorplan check (165 passed) and its self test (4 of 4), and
``signoff run --early``.

closure-4 to signoff-11 are the sixth closure pass
(``2026-12-25-closure-pass6.rst``): the closure round with long-wire
buffers on the fourth pass's ``9_final``, in the fifth pass's clone and
build folder at 12 threads, with the RTL of commit 637230b again (commit
7a98cd9). trunk-1 and trunk-2 are the trunk layer passes of ``make
trunk-trial`` on closure-4's database, which is not part of the final
database. signoff-11 is ``make signoff`` at commit d797bfa on the final
naming stage's database (the nets of closure-4 renamed, no cell or wire
changed).

trunk-3, eco-1 and eco-2 are the seventh pass (``2026-12-26-trunk-eco.rst``)
in the same clone and build folder at 12 threads: the trunk stage on
closure-4's ``10_final`` (``11_trunk``, commit 8c07ab6), then the setup
ECO on it (``12_eco``): eco-1 at commit d5fec3d, whose pin swaps left
wires on old pins, so its database was set aside, and eco-2 at commit
08105f9, which the naming stage took to ``12_final``. DRC there is the
router's count. signoff-12 is ``make signoff`` at commit 6d1107e on that
database: setup and hold passed, but routing, DRC (131 markers, Metal3 and
Metal4 spacing) and LVS (7 shorts) failed on 106 shorts between trunks and
the supply straps, and the trunk stage left the final database again.
eco-3 is the setup ECO on closure-4's ``10_final`` at commit 88d93f4, and
its ``12_final`` is the final database. signoff-13 is ``make signoff`` at
commit 87f87c2 on it (SIGNOFF PASS, 2718 s of sign-off, with
``SIGNOFF_JOBS=8``), and signoff-14 the release run ``signoff run
signoff/kdet.toml --release`` on the same database and commit, started
beside it with ``-j 6`` and its own output folder.

trunk-4 is the eighth pass (``2026-12-26-trunk-stage.rst``): the trunk
stage at commit f6746c6 on closure-4's ``10_final``, in a clone with a copy
of the seventh pass's build folder at 12 threads. 211 trunk cells had a pin
under or beside a Metal4 strap; 191 were mirrored and 20 moved. After the
layers pass, an others pass reached 0 markers, and two rounds of a trunks
pass and an others pass followed; the second trunks pass left 77 markers on
the trunks (Metal4, at 33 places, most between the two via stacks of one
trunk buffer), about as many as the first (82), and the run was stopped
at the start of the second round's others pass. No timing was
read and nothing after ``11_trunk`` ran.

probe-40 and trunk-5a to trunk-5 are the ninth pass
(``2026-12-26-trunk-first.rst``), in a clone with a copy of the seventh
pass's build folder at 12 threads. probe-40 routed the trunks alone for 40
iterations on the global-routed database (``7_groute``) with the other
nets' guides taken away, outside the flow. trunk-5a to trunk-5e are the
trunk stage's first part with the macro edge regions that the record
lists, stopped at global routing or after the first pass; trunk-5 is the
stage at commit f4df4f1: the first pass and the others pass ended with 0
router markers and 0 trunk segments off Metal4 and Metal5, and the stage
stopped after its antenna passes on two trunk nets that were no longer
connected. DRC there is the router's count before the antenna passes.
probe-ant ran trunk-5's antenna passes again on its routed database
outside make and compared the trunks' wires; probe-mend took the three
changed trunks' wires away and ran a trunks pass with every other net
fixed (DRC is its router count); probe-step ran the first antenna pass
in steps and compared the trunks' wires after each (DRC is its router
count). Overflow is the global router's. No
timing was read.

probe-p2, probe-dio, trunk-6 and eco-4 are the tenth pass
(``2026-12-26-trunk-antennas.rst``), in the ninth pass's clone at 12
threads. probe-p2 ran the first antenna pass on trunk-5's routed database
and the second in steps, and found that ``repair_antennas`` of the second
pass took two trunks' wires; probe-dio ran ``flow/trunk_diodes.tcl`` and a
first pass on trunk-5's first-pass database (DRC is the first pass's
router count). trunk-6 is the trunk stage at commit 6e41da7: 0 router
markers, 0 antenna nets, 0 trunk segments off Metal4 and Metal5 on
``11_trunk``. eco-4 is the setup ECO on it at commit ca0198b, read by the
naming stage on its own extraction; DRC is the router's count.
signoff-15 is ``make signoff`` at commit ca0198b on eco-4's ``12_final``
(SIGNOFF PASS, 2,369 s of sign-off with ``SIGNOFF_JOBS=8``; of the
project's checks, ``make acceptance`` passes with 0 trunk segments off
Metal4 and Metal5 and ``make clock-tree`` fails at 2.864 ns), and
signoff-16 the release run on the same database and commit, started
beside it with ``-j 6`` and its own output folder (SIGNOFF PASS, 30
checks, 3,028 s).

place-10 to groute-9 are the eleventh pass (``2026-12-27-read-out.rst``), on
the RTL with the record read-out, line index and register file mends, in
clones with their own build folders at 12 threads. place-10 to groute-8 ran
the first version of the read-out change and were stopped in detailed
routing when it was repaired; place-11 onwards is ``make route`` on the
flow inputs of commit f6ca788. groute-8 and groute-9 read -1.029 and
-1.061 ns before their repair. route-6 is ``make final`` continued from
groute-9 in the same build folder (stage keys of commit 2ca4318), read by
the repair round on its own extraction; the repair round's sizing left
-0.829 ns there, and eco-8 is the round's database ``9_final`` after its
full reroute and antenna passes (0 antenna nets). closure-5, trunk-7 and
eco-9 are ``make final`` continued from eco-8 in the same build folder,
eco-9 at the flow inputs of commit fac49ad; closure-5 is read on its global
routes, trunk-7 on the trunk stage's extraction as the setup ECO reads it,
and eco-9 on the extraction of ``12_final``.

place-12 onwards are the twelfth pass (``2026-12-28-register-names.rst``),
synthesis with the RTL's register names (commit 9033b99), at 12 threads in
a new build folder. place-12 to groute-10 repeated place-11 to groute-9
exactly; detailed routing did not (route-7 against route-6), most likely
because the changed names move some nets in the router's order (not
checked). Tree 1 is the clock stage of
commit f7d477e and continues from route-7 in a worktree of that commit;
tree 2 is the clock stage of commit 6f2f217 from place-12's database in a
build folder of its own. The clock figures in the change column are the
clock stage's estimates (``scripts/clock_tree_report.tcl``).

place-13 onwards are the thirteenth pass (``2026-12-29-insertion.rst``):
the flow of commit 10135a0 from synthesis with tree 2's clock stage, at 12
threads, one stage target after the other in one build folder, with the
closure round's insertion step of commit 875ebe0. place-13 to route-9
repeated place-12, cts-12, groute-11 and route-8 exactly.

cts-1 is the tree before the clock stage's own steps, read after the tree
was built (its repair was stopped). groute-1 was stopped after about 70
overflow iterations in which the router kept dropping the trunk rule on
clock nets. cts and groute values are taken after repair unless the change
column says otherwise.

place-1 overflow is the placer's routability estimate (466 congested tiles,
0.62%); the others are the global placer's final density overflow. place-4b
was a trial in an OpenROAD session on the place-4 database with the same
commands that ``flow/place.tcl`` now runs as its last repair step.

A clean clone ran ``.ci/run`` with an empty ``HOME`` in 22 minutes and
passed: model checks, ``signoff run --only lock,design,bench,mutants``
(bench 16 of 16, mutants 2 of 2), the flow through placement with the
floorplan check (162 passed) and its self test (4 of 4 damaged copies
fail), and ``signoff run --early`` (sdc, constrained and exceptions pass).
Its placement repeated place-5 exactly (WNS -0.238 ns, TNS -1.628 ns,
86,368 instances).

At the end of the routing work a clean clone repeated ``make place``
exactly (place-5 figures, 87 rebuffer chains removed) and then passed
``make ci`` with an empty ``HOME``, its placement already built: model
checks, bench 16 of 16, coverage, mutants, the floorplan check (162 passed)
and its self test (4 of 4), and ``signoff run --early``.

A clean clone at commit e28ddec ran ``.ci/run`` with an empty ``HOME`` beside
the eleventh pass's layout run, in about an hour, and passed: model checks
(18 cases), bench 16 of 16, coverage, mutants, ``make bench-four``, ``make
reset-paths`` and its self test, the placement, which repeated place-11
exactly (-0.160 ns), the floorplan check (165 passed) and its self test (4 of
4), and ``signoff run --early``.
