Second closure pass on the frozen RTL
=====================================

This pass took the frozen RTL (commit cafb636) through the whole flow from
an empty build folder with the clock stage and repair round of commits
d891ce4 and 6ac62c6, on the outline, corners, RC and margins of the first
closure pass (``2026-12-24-closure.rst``). All stages ran with 8 threads.
Synthesis, floorplan, scan, power grid and placement repeated the first
closure pass exactly (place-6: +0.134 ns with ideal clocks).

Clock tree (cts-6)
------------------

Gates are cloned by register count (over 256) and by spread (one copy per
400 um of the larger side of the registers' box, at least 16 registers a
copy), as the trial cts-span of ``2026-12-24-clock-gates.rst`` measured::

    u_label_table.u_map_gate.u_cell: 2040 registers on 8 gates
    u_moments.u_sum_gate.u_cell: 585 registers on 4 gates
    clock gate clones: 37
    registers moved from trunk nets to leaf nets: 25
    SRAM input pins given a buffer of their own for hold: 325
    clk balance pass 4: 109 branches, slowest 2.600 ns, fastest 2.400 ns, 0 delay buffers added
    cts wns -0.030 tns -0.030 hold_wns 0.030

Six registers stayed on a trunk net because no leaf net nearby had room
(for example ``u_moments.token_run[5][21]`` on ``clknet_7_4_0_clk_regs``);
the repair round gives each of them a leaf buffer of its own.

``scripts/clock_tree_report.tcl`` on the globally routed database
(placement estimates, slow corner, maximum RC)::

    clk: 12665 sinks, insertion delay min 2.265 mean 2.483 max 2.806 ns, skew 0.541 ns, latest u_registration.u_trc_line.genblk1.g_512x16.u_macro/A_CLK
    reg_clk: 84 sinks, insertion delay min 0.868 mean 0.925 max 1.056 ns, skew 0.188 ns

Against the first closure pass (2.954 ns on the routed database, 3.156 ns
estimated at the clock stage) the spread rule took 0.35 ns off the
estimate; the latest sink is now an SRAM clock pin, not a register branch.

Global routing (groute-5)
-------------------------

No overflow. Setup with global-routing parasitics read -1.118 ns before
repair and -0.663 ns after (TNS -6.98 ns), hold +0.030 ns::

    global_route wns -1.118 tns -91.132 hold_wns -0.139
    global_route_repaired wns -0.663 tns -6.976 hold_wns 0.030

The label table's flag class of the first pass is gone from the worst
paths of the repaired report; its worst endpoints are now
``u_moments.pick_previous`` into ``u_moments.acc_record`` and
``u_moments.sum_record`` (-0.66 ns), and then the moment memory's read
register ``u_moments.u_moment2.read_data`` (-0.29 ns).

Detailed routing (route-3)
--------------------------

Detailed routing took 104 minutes on 8 threads to 0 violations in 16
iterations (52,832, 25,461 and 22,828 violations after the first three,
then 804, 71 and a tail of 15 or fewer). 5.84 m of wire and 742,567 vias.
The stage's own check found 85 nets over the antenna ratio, and its timing
report with the global-routing estimates read::

    detail_route wns -0.033 tns -0.063 hold_wns -0.241

The first closure pass left 54,000, 25,565 and 23,055 violations after its
first three iterations and took 75 minutes on a machine of the same kind.

Sign-off of the routed database (signoff-4)
-------------------------------------------

signoff-4 is ``signoff run --only layout,decks,timing -j 4`` on a copy of
``8_route.odb`` with its DEF and netlist written by OpenROAD and its GDS
streamed by ``flow/gds.py``, under a copy of ``signoff/kdet.toml`` whose
``[files]`` name those files (the same arrangement as signoff-2). It passed
placement, macros, grid, routing (0 violations), power (89.8 mW), ir
(0.19%, 2.25 mV), drc (0 markers), corners, parasitics, clocks, sdc,
constrained and exceptions, and failed four checks::

    fail setup/func/slow_1p08V_125C: -0.84568 ns, u_label_table.pass_pair[0]$_DFFE_PN0P_/Q
        to u_label_table.pair_retiring[0]$_DFF_PN0_/D; 317 of 26013 endpoints miss, by 80.06 ns in all
    fail slew/func/slow_1p08V_125C: 7 pins over; worst u_registration.u_trc_line.genblk1.g_512x16.u_macro/B_WEN
        0.8136 ns (at most 0.5952)
    fail port_buffers: 138 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[0], ...
    fail nets: 85 nets break an antenna rule ... (ratio 396.15, at most 200.00) ...
    fail shorts: 1 shorts: _34105_ [u_label_table._14913_/Y (1940.40, 618.03)]
        with u_label_table.lost[47] [u_label_table._14915_/B (1958.16, 618.03)]

Hold now passes at every corner in both modes (+0.116 ns slow, +0.067 typ,
+0.024 fast): the SRAM inputs with their own buffers took the label
register's hold delay off the label table's decode, which was the hold miss
of signoff-2. The clocks check passes too (clock pin slew 76 ps at
typical); skew 0.571 ns against 0.802 ns in signoff-2. Setup at slow is
-0.846 ns on 317 endpoints: the label table's pair, free-label and
translation registers, fed from ``u_label_table.pass_pair``,
``u_label_table.in_use`` and the equivalence memory's read register, and
again the seeded flags behind ``u_labeler.dec_loser`` and
``prev_write_label``.

Two failures are new against signoff-2. ``port_buffers`` is an item of the
electrical check (sign-off 1.6d: a buffer or pad at each port that
switches) that the flow never met: no stage buffers the ports, so 138 ports
meet a register or gate directly. The LVS short is at the ``sg13g2_nor3_1``
``u_label_table._14915_``, whose pins B and C lie 0.2 um apart: net
``_34105_`` reaches pin C through an off-grid access point (a ``Via1_YY`` at
1958.845, 618.26 um) next to pin B of ``lost[47]``. The router and
sign-off's routing check read no violation there, and the DRC deck found
none; the cause was not found in this pass.

Repair round (eco-5)
--------------------

The final stage's round (``flow/eco.tcl``, on by default in ``make final``)
read the extraction of the routed database::

    routed: setup -0.846 ns, total -80.060 ns, hold 0.021 ns, electrical 334, antenna nets 85

(electrical counts the flow SDC's 1.2 ns transition limit, tighter than
Liberty's) and made these changes, with no ``repair_design`` and no
buffering moves on extracted parasitics::

    SRAM pins: 14 tie cells of their own, 5 input buffers, 21 output buffers
    registers on trunk nets given a leaf buffer: 6
    setup repair: -0.846 ns to -0.123 ns, 112 cells sized up, 59 pin swaps
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco_1_repaired wns -0.123 tns -0.286 hold_wns 0.030
    [INFO GRT-0015] Inserted 173 diodes.
    [INFO GRT-0302] Inserted 3 jumpers for 3 nets.

It unrouted all 92,343 signal nets and routed the design again to 0
violations in 106 minutes. On the new wires 40 nets were over the antenna
ratio; the antenna pass in the same session added 74 diodes and routed the
changed nets to 0 violations. After fill, the extraction of the final
database read::

    eco_1: setup -0.593 ns, total -2.818 ns, hold 0.029 ns, electrical 361, antenna nets 2

Setup lost 0.47 ns between the round's estimate and the rerouted wires,
against 1.7 ns in the first closure pass, whose new buffers had been sized
without parasitics. The worst endpoints are all in the label table::

    u_label_table.pass_pair[0] -> u_label_table.pair_retiring[1]     -0.59
    u_label_table.pass_pair[0] -> u_label_table.pair_retiring[0]     -0.35
    u_label_table.pass_pair[0] -> u_label_table.pair_closing[0]      -0.21
    u_label_table.out_busy_label[5] -> u_label_table.seeded[155]     -0.16
    u_labeler.dec_loser[4] -> u_label_table.seeded[100]              -0.09

``pass_pair[0]`` is a select that reaches the pair registers through a
``buf_8`` and two ``buf_16`` fan-out stages (2.08 ns to 2.94 ns of the
path) before its decode; the next step for it is a copy of the register per
pair bank, which is an RTL change that the freeze asks a report for, and
this record is that report.

Sign-off of the final database (signoff-5)
------------------------------------------

``signoff run signoff/kdet.toml --record -j 8`` on ``9_final`` (every
check, the files that ``make final`` wrote, 38 minutes). Its figures::

    setup func: -0.593 slow, +2.217 typ, +2.866 fast ns; shift: +5.365, +6.551, +7.162 ns
    hold func and shift: +0.113 slow, +0.070 typ, +0.033 fast ns
    placed cells 92,365, cell area 1.617 mm2, utilisation 70.7%, wire 5.83 m, 743,486 vias
    power 89.9 mW, IR drop 0.19% (2.25 mV), 0 router violations, 0 DRC markers, LVS clean
    clock skew 0.530 ns, clock pin slew 77 ps at typical, mean clk arrival 1.993 ns at slow
    SIGNOFF FAIL kdet (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical

Twenty-five checks passed, among them bench, coverage, mutants, gatesim,
equiv, structure, crossings, routing, drc, lvs, power, ir and sdc. Three
are open on the pending list: slack (setup at slow, -0.593 ns on 34
endpoints, 2.818 ns in all, all in the label table), electrical (only the
``port_buffers`` item: 136 ports without a buffer) and antenna (2 nets,
ratios 312.4 and 271.1 against 200). ``clocks`` failed only because the
pending list still held its row from signoff-3 although every clocks item
passed; the row was removed and the run repeated with the same database
(signoff-5b). signoff-5b, the same command on the same database with the
row removed, read the same figures and ended::

    SIGNOFF OPEN kdet (not signed off): 26 passed; open: antenna, slack, electrical

The LVS short of signoff-4 is gone: the full reroute
gave that net another access.

Project checks on the final database:

* ``scripts/clock_tree_report.tcl`` with the final SPEF (the command of
  ``make clock-tree``, run directly)::

      clk: 12665 sinks, insertion delay min 1.937 mean 2.093 max 2.493 ns, skew 0.556 ns, latest u_moments.queue_run\[3\]\[86\]$_DFFE_PP_/CLK
      reg_clk: 84 sinks, insertion delay min 0.824 mean 0.877 max 0.968 ns, skew 0.145 ns
      CLOCK TREE PASS

  The insertion delay is within the specification's 2.7 ns for the first
  time (2.954 ns on the first closure pass).
* ``scripts/acceptance.tcl`` (the command of ``make acceptance``)::

      clock trunk segments off Metal4 and Metal5: 2036
      pin access segments below Metal4 on trunk nets, within 1.00 um of their pin: 802
      padding violations: 0
      reserved Metal5 track overlaps: 0
      acceptance: FAIL (counts 2036 0 0, 0 missing)

Not run on this database: ``make views``, ``make view-check``, the scan,
test-mode and capture checks, and the two risk analyses; their last
figures are those of the first closure pass's databases.

Pictures of the final database: ``final-units.png`` (cells by unit),
``final-congestion.png`` (global routing usage), ``final-paths.png`` (the
20 worst setup endpoints) and ``layout.png``.
