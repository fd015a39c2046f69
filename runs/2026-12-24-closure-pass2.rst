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

The same profile took 75 minutes in the first closure pass on a machine of
the same kind; the router's work per iteration was the same within 10%.
