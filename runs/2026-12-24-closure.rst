Closure run on the frozen RTL
=============================

This pass took the frozen RTL (commit cafb636) through the whole flow again
with the changes of ``2026-12-24-correlation.rst`` and
``2026-12-24-clock-gates.rst``: the 2401.44 x 1500.66 um die, three timing
corners with sign-off's RC, setup margins of 0.3 ns at placement and the
clock stage and 0.1 ns at global routing, a 0.75 ns and then 1.2 ns
transition limit in the flow's SDC, cloned clock gates, and the repair
round after detailed routing. All stages ran with 8 threads.

Placement
---------

The first attempt with a 0.75 ns transition limit had not printed its
first progress line of ``repair_design`` after 25 minutes and was stopped.
With 1.2 ns the repair took about 15 minutes::

    [INFO RSZ-0034] Found 1020 slew violations.
    [INFO RSZ-0035] Found 1219 fanout violations.
    [INFO RSZ-0038] Inserted 10399 buffers in 1828 nets.
    place wns 0.134 tns 0.000 hold_wns -0.662

Timing repair started from -9.235 ns (``u_label_table.pair_retiring[0]``)
and reached +0.134 ns with ideal clocks, short of the 0.3 ns margin. Cell
area 1.492 mm² (56.3% of the core less the macros), 87,075 instances.

Clock tree
----------

Eleven clones of four gates (``2026-12-24-clock-gates.rst``). Right after
the tree the clock gating checks of the map gate's clones read -2.72 ns,
because their shared enable net had not been buffered yet; repair took the
stage to::

    cts wns -0.025 tns -0.025 hold_wns 0.025

Global routing
--------------

No overflow. Setup read -0.890 ns (TNS -92.4 ns) on the global routes, so
0.87 ns were lost from the clock stage's placement estimates, against the
0.3 ns margin. Repair with the 0.1 ns margin reached::

    global_route_repaired wns -0.479 tns -5.628 hold_wns 0.028

The failing endpoints had moved from the label table to the moments unit:
``u_moments.pick_previous`` into ``acc_record`` and ``sum_record`` (up to
-0.48 ns), and ``u_moment2`` read data into ``in_shift_su`` (-0.41 ns).
The label table's seeded-flag paths, the worst class of the first pass,
no longer appear among them.

Detailed routing
----------------

Detailed routing took 75 minutes on 8 threads to 0 violations in 18
iterations. The first three iterations left 54,000, 25,565 and 23,055
violations, nearly all shorts and spacing on Metal2 (12,803 and 8,035 after
the third), and the rest cleared them in 15 minutes. Global routing had
loaded Metal2 and Metal3 to 47% and 57% of their capacity and Metal4 and
Metal5 to 14% and 22%.

Sign-off of the routed database (signoff-2)
-------------------------------------------

The final stage starts by extracting the routed database, and the flow read
exactly what sign-off then read::

    routed wns -0.817 tns -70.835 hold_wns -0.026
    fail setup/func/slow_1p08V_125C: -0.81695 ns, u_labeler.prev_write_label[0]$_DFF_P_/Q
        to u_label_table.seeded[134]$_DFF_PN0_/D; 307 of 25987 endpoints miss, by 70.82 ns in all

signoff-2 is ``signoff run`` on a copy of ``8_route.odb`` with its DEF and
netlist written by OpenROAD (``write_db``, ``write_def``,
``write_verilog`` without fill cells) and its GDS streamed by
``flow/gds.py``, that is, the final stage's input without the repair round,
under a copy of ``signoff/kdet.toml`` whose ``[files]`` name those files.
It passed lock, design, size, placement, structure, bench, crossings,
coverage, equiv, grid, parasitics, corners, exceptions, constrained, sdc,
macros, routing (0 violations), power (90.2 mW), lvs, ir (0.19%,
2.31 mV), gatesim, drc (0 markers) and mutants.

================================  ==========  ==========  ==========
Slack (ns)                        slow        typ         fast
================================  ==========  ==========  ==========
setup, func                       -0.817      +2.368      +2.959
setup, shift                      +5.553      +6.618      +7.193
hold, func                        -0.018      -0.019      -0.026
hold, shift                       -0.018      -0.019      -0.026
================================  ==========  ==========  ==========

Against signoff-1 on the old outline, setup at slow improved from -1.734 ns
(1,750 endpoints, 846 ns in all) to -0.817 ns (307 endpoints, 70.8 ns). The
worst class is still ``u_labeler.prev_write_label`` into the label table's
flag vectors, next to the moments unit's ``pick_previous`` paths. The one
hold miss is ``u_moments.memory_write_data[126]`` into ``u_moment1``
``A_DIN[62]`` at every corner.

Open in signoff-2: 14 SRAM inputs over the slew limit at slow (tied BIST
address pins, 0.693 ns against 0.595) and two SRAM outputs over their 64 fF
limit (``u_equiv`` ``B_DOUT[10]`` 117.7 fF), 92 antenna nets (worst ratio
207), and one register's clock pin at 236 ps against 150 ps at typical
(``u_moments.queue_run[3][86]``, which the tree builder left on a level-7
trunk net 300 um from its driver). Cell area 1.611 mm², 92,294 placed
cells, 70.5% utilization, 5.84 m of wire.

Project checks on the routed database: ``make clock-tree`` (extraction at
slow with maximum RC) clk insertion delay max 2.954 ns, mean 2.439 ns,
skew 0.842 ns; reg_clk max 1.166 ns. ``make acceptance``: 2,315 trunk
segments off Metal4 and Metal5 beyond pin access (900 within 1.0 um of
their pin), 0 padding violations, 0 shapes on the 893 reserved tracks.

Repair round
------------

The final stage's repair round on the extraction found 332 electrical
misses and 92 antenna nets besides the timing, and made these changes::

    [INFO RSZ-0038] Inserted 63 buffers in 112 nets.          (repair_design, 10% margins)
    setup repair: -0.822 ns to -0.056 ns, 120 cells sized up, 59 pin swaps
    [INFO RSZ-0032] Inserted 32 hold buffers.                 (hold +0.030 ns)
    [INFO GRT-0015] Inserted 225 diodes.
    [INFO GRT-0302] Inserted 7 jumpers for 4 nets.

It then unrouted all 92,574 signal nets and routed the design again from
the updated global routes, to 0 violations in 64 minutes. The round made
setup worse, not better. The extraction of the rerouted database read::

    eco_1: setup -2.519 ns, total -223.162 ns, hold 0.026 ns, electrical 105, antenna nets 42

Hold, the electrical misses and the antennas improved (0.026 ns, 105 and
42), but the worst setup path now runs from ``u_label_table.map_reset``
through a chain of buffers that the round's ``repair_design`` had inserted,
``fanout22172`` (``sg13g2_buf_1``) driving 268 fF at 1.69 ns of transition
and ``fanout22169`` (``buf_1``) 198 fF at 1.25 ns, into
``u_label_table.root_map``. ``repair_design`` warned
``EST-0027 no estimated parasitics. Using wire load models``: the nets it
creates have no parasitics in a session that read the SPEF, so it sized the
new buffers against almost no wire, and the full reroute then gave them
their real loads. The setup repair after it did not see those nets either.

The next round must give new nets estimated parasitics before sizing
(``estimate_parasitics -global_routing`` after ``global_route
-end_incremental`` and a second ``repair_timing`` on them), or leave
``repair_design`` out of the round and fix the SRAM pins alone by
``insert_buffer``. The routed database before the round (signoff-2) is
therefore the better of the two.
