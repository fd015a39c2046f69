Placement at the real clock
===========================

Each run is ``make place THREADS=8`` on the committed flow (synthesis,
floorplan, scan replacement, power grid, placement with chain stitching,
repair and legalization), timed at the slow corner with the flow's SDC
(``constraints/kdet_flow.sdc``: 5% derates, 250 ps setup uncertainty,
estimated placement parasitics, ideal clocks). Figures come from
``build/kdet/reports/place_summary.txt`` and ``place_timing.txt``.

place-1: flow bring-up, RTL at 4 lanes
--------------------------------------

WNS -3.175 ns, TNS -2616 ns, 97,675 instances, cell area 1.630 mm² after
repair. The worst paths were in the label table::

    u_labeler.dec_loser[1]  u_label_table.seeded[142]/D   -3.18
    u_labeler.dec_loser[1]  u_label_table.closed[10]/D    -2.91

and the reset tree failed recovery by 1.2 ns::

    test_mode (input)  u_label_table.root_map[221][2]/RESET_B   -1.21

The reset path ran through chains of ``sg13g2_buf_1`` with 1.2 to 1.5 ns
slews. ``repair_design`` had fixed the fanout of the reset nets, and
``repair_timing`` does not work on recovery checks, so nothing sized those
buffers up. In the label table the merge lookup of the loser's seeded flag,
the freeing logic and the 256-entry lowest-free tree formed one chain.

Fixes: the flow now sizes every buffer between a reset synchronizer and the
RESET_B pins to ``sg13g2_buf_8`` after ``repair_design`` (938 buffers). The
lowest-free tree reads the registered vector, the freeing step uses the
registered seeded flags, the pass select and pair flags come from flops, the
moments accumulate select is one-hot from flops, and ``rpt_ready`` reaches
only a clock-gate enable and the credit counter.

place-2: 2 lanes, reset tree sized
----------------------------------

WNS -0.528 ns, TNS -231.7 ns, 85,104 instances, cell area 1.448 mm²,
utilization 0.555 after repair. The reset paths now have +1.73 ns. The worst
paths::

    u_label_table.gap_state[0]   u_label_table.root_map[141][3]/D   -0.53
    u_moments.pick_earlier       u_moments.acc_record[133]/D        -0.52
    u_moments.limit_valid        u_label_table.pair_retiring[0]/D   -0.50
    u_label_table.scan_label[3]  u_label_table.scan_label[5]/D      -0.49

The root-map reset decoded the gap state and fanned out to 2,040 flops.
It now comes from a flop of its own. ``repair_timing`` ran with
``-skip_last_gasp``, which the next run dropped.

place-3: root-map reset from a flop, full repair
------------------------------------------------

WNS -0.895 ns, TNS -172.9 ns. TNS improved but the worst path moved::

    u_moments.limit_label[4]          u_label_table.pair_retiring[1]/D   -0.90
    u_labeler.prev_write_label[3]     u_label_table.free_label[5]/D      -0.81
    u_label_table.scan_label[2]       u_label_table.close_overrun/D      -0.73
    u_label_table.out_next_label[7]   u_label_table.scan_label[1]/D      -0.72

All of them decode an 8-bit label into 256 bits in front of a 256-entry
lookup or tree. The next change takes the decodes out of those paths: the
pair flags read the registered limit vector (the pass starts one cycle
after the flush, so the last limit is in it), the free tree keeps the two
lowest free labels of the registered vector and offers the second when this
cycle allocates the first, and the labels in flight to the classifier are a
vector of flops.

Scan chains in place-3: seven chains of 1,770 or 1,771 flops on ``clk`` and
one of 84 on ``reg_clk``. Global placement ended at a density overflow of
0.099 with a weighted congestion of 1.02. Global routing has not been run.

place-4: decodes out of the tree paths
--------------------------------------

WNS -1.343 ns but TNS -7.8 ns: only four endpoints failed by more than
0.42 ns, all behind one start point::

    u_moments.pick_previous  u_moments.acc_record[109]/D   -1.34
    u_moments.pick_previous  u_moments.sum_record[109]/D   -1.17

The path held 40 and more ``sg13g2_buf_1`` cells named ``rebuffer*`` in a
row, which ``repair_timing`` had strung on a side branch and then could not
repair. A trial in an OpenROAD session on the place-4 database removed every
rebuffer cell whose output drives exactly one other rebuffer cell (87 of
them) and repaired again by sizing only (``repair_timing -skip_buffering``):

=====================  ==========  ==========  ==========
Step                   WNS (ns)    TNS (ns)    hold (ns)
=====================  ==========  ==========  ==========
place-4 as written     -1.343      -7.84       -0.665
chains removed         -0.272      -4.27       -0.665
sizing repair          -0.154      -0.93       -0.664
=====================  ==========  ==========  ==========

The placement script now does this after its repair. Hold at placement is
with ideal clocks and is left to the clock tree stage.

place-5: chain removal as a flow step
-------------------------------------

``make place`` with the step in ``flow/place.tcl`` removed 87 chained
rebuffers and gave WNS -0.238 ns and TNS -1.63 ns, within the aim of
-0.42 ns (5% of the period). The remaining failures are the translation
lookup of the root map::

    u_label_table.passing  u_label_table.translate_root[4]/D   -0.24
    u_label_table.passing  u_label_table.translate_root[5]/D   -0.23

75,402 cells at 2 lanes (``reports/synth_units.txt``), core 2374.56 x
1485.54 um at 51.9% going into placement and 55.6% after repair. Scan
chains: seven of 1,807 or 1,808 flops on ``clk`` and one of 84 on
``reg_clk``. Hold at placement (ideal clocks) is -0.665 ns and is left to
the clock tree stage. The clock tree, routing and extraction have not been
run, and they will move these figures.
