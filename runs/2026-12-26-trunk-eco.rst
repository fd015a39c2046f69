Seventh pass: trunk stage and setup ECO in the final database
=============================================================

This pass took the sixth pass's closure database (``10_final``, closure-4,
-0.030 ns at slow, 2,233 clock trunk segments off Metal4 and Metal5) through
two new stages: the trunk stage, which routes the clock trunks again on
Metal4 and Metal5 alone (``11_trunk``), and a setup ECO on the routed
database, which sizes on the extraction and routes only the changed nets
and their neighbours again (``12_eco``). The naming stage follows and
writes the final database ``12_final``. Sign-off found shorts on the trunk
stage's database (signoff-12), so the final database of this pass is the
setup ECO on ``10_final`` (eco-3), and the trunk stage is a trial again.
Every stage up to ``10_final`` kept
its key, so only the new stages ran, in the clone and build folder of the
sixth pass at 12 threads, from commit 8c07ab6 (trunk layers) to the commit
named with each run below.

Trunk stage (trunk-3)
---------------------

The first trials (trunk-1 and trunk-2, ``runs/2026-12-25-closure-pass6.rst``)
left 11 trunk segments on TopMetal1, since the layers pass's range had to
reach TopMetal1: the router stops with ``DRT-0155`` on a guide above the
signal range, and 105 guides of other nets lay on TopMetal1. The layers pass
now holds those guides back and leaves a stand-in of the same box on Metal5
for the pass (with the guides only taken away, the router stopped with
``DRT-0218``, a net's guides not connected, on 28 nets), then writes the
original guides again. The cleanup pass keeps the trunks FIXED through its
antenna passes, which in trunk-2 had taken 40 trunk nets' wires.

``make build/kdet/11_trunk_layers.odb`` (log ``11_trunk_layers.log``)::

    trunk layers: Metal4-Metal5 for 1198 nets, 95777 nets fixed, 105 guides held back
    violations after iterations 0 to 3: 7512, 3441, 2999, 2559
    trunk layers pass: 2566 s

``make acceptance`` on that database (``ACCEPT_ODB``, run by hand)::

    clock trunk segments off Metal4 and Metal5: 0
    pin access segments below Metal4 on trunk nets, within 1.00 um of their pin: 0
    padding violations: 0
    reserved Metal5 track overlaps: 0

The cleanup pass (``11_trunk_cleanup.log``) reached 0 router violations in
995 s; one net was over the antenna ratio, one antenna pass added one diode
and left none, 2114 s in all. The flow's timing of ``11_trunk`` on its own
extraction: setup -0.040 ns, total -0.103 ns, hold +0.022 ns.

Setup ECO, first version (eco-1, commit d5fec3d)
------------------------------------------------

Sizing and pin swaps to a margin of 0.10 ns on the extraction of
``11_trunk``, hold repair, legalization with the other cells locked, and the
nets of the changed cells and of every cell within 3 um of one unrouted
(148 nets; 7 trunk nets among them kept their wires). The resizer's own
estimate after the repair read +0.098 ns. The routing, in a process of its
own, finished in its first attempt (no ``DRT-1231``), with one antenna pass
(2 nets, 3 diodes), in 1943 s. On the extraction of the final database the
flow read setup -0.012 ns, total -0.019 ns, hold +0.031 ns.

The new worst path (``u_equiv.a_read_data[1]`` into ``translate_root[1]``)
had +0.028 ns on ``11_trunk`` and lost 0.040 ns at
``u_label_table._28830_`` (0.296 to 0.338 ns): a pin swap had moved the
0.107 pF net of ``_28829_`` onto the gate's slower input. A comparison of
every cell's pins and nets between ``11_trunk`` and ``12_eco`` listed 11
cells whose pins had been swapped. The stage took only cells with a new
master or place as changed, so those nets kept wires that end on the old
pins: the database was not consistent, and it was set aside. The stage now
sizes only, takes every cell whose pins changed nets as changed as well,
and sizes to a margin of 0.15 ns.

Setup ECO, second version (eco-2)
---------------------------------

Commit 08105f9, ``make final`` from ``11_trunk`` (logs ``12_eco.log``,
``12_eco_route_1.log``, ``12_final.log``), 03:02 to 03:47::

    trunk wns -0.040 tns -0.103 hold_wns 0.022
    Found 30 endpoints with setup violations     (under the 0.15 ns margin)
    Resized 27 instances: 27 up                  estimate after sizing +0.138 ns
    Inserted 4 hold buffers                      hold +0.022 to +0.030 ns
    legalization: 31 cells moved, largest move 46.9 um
    setup ECO: 35 cells new, resized, moved or reconnected (4 reconnected)
    setup ECO: 702 nets unrouted, 7 trunk nets kept
    routing: 766 nets to route; violations 3398, 536, 359, 40, 0; 1159 s
    antenna: 2 nets, one pass with 2 diodes, 0 left; 2055 s with fill
    setup ECO routing attempt 1: done in 2063 s
    nets renamed: 92
    final: setup 0.144 ns, total 0.000 ns, hold 0.031 ns, antenna nets 0

The incremental routing finished in its first attempt, so the retry on
``DRT-1231`` or ``DRT-0206`` that the stage holds did not run. The ECO
round of the first pass stopped on ``DRT-1231`` with 2,032 cells changed
(``runs/2026-12-24-eco-access.rst``); here 35 cells changed, and the nets of
every cell within 3 um of them lost their wires and had their pins accessed
again.

The twenty worst setup endpoints of the final database on the flow's
extraction (``runs/final-paths.png``, list from ``make final``)::

    1   0.144  u_label_table.scan_label[0]            close_label[1]
    2   0.158  u_label_table.u_equiv.a_read_data[3]   translate_root[4]
    6   0.169  u_labeler.prev_write_label[7]           u_label_table.seeded[132]
    14  0.193  u_labeler.u_prev_line A_DOUT[7]        u_prev_line.a_read_data[7]
    16  0.199  u_moments.pixel_loser[1]                u_moments.queue_label[0][2]
    20  0.208  u_label_table.pending_loser[2]          root_map[185][7]

``make acceptance`` on ``12_final`` (run by hand before sign-off)::

    clock trunk segments off Metal4 and Metal5: 0
    padding violations: 0
    reserved Metal5 track overlaps: 0
    acceptance: PASS

Sign-off on the trunk stage's database (signoff-12)
---------------------------------------------------

``make signoff`` at commit 6d1107e on that ``12_final`` (``--record``,
started 03:48). Setup, hold and every timing check passed (slack 39 of 39,
electrical 19 of 19), as did IR, power, equivalence, gate simulation and
the rest read before it was stopped, but the routing check failed::

    FAIL  routing      4 of 11 items passed
      rules/Short/Metal4: 193, VDD and clkdelay_106_net at 448.560 1132.947 um, ...
      rules/Metal_Spacing/Metal4: 172, VDD and clkdelay_24_net at 1959.500 236.040 um, ...
      rules/Short/Metal3: 1, clkdelay_16_net and clkdelay_17_net at 2130.210 228.472 um
      rules/Cut_Short/Via4, rules/Short/Metal5: 1 each, clkdelay_221_net and clknet_3_3_1_clk
      shorts: 106 shorts, VDD to clknet_0_u_input.u_trc_queue.g_entry[0].entry_clk on Metal4, ...
    FAIL  lvs          12 of 13 items passed
      shorts: 7 shorts: VDD with VSS with u_classifier.g_lane[1].g_part[1].e_clk, ...

Cause: the layers pass ends after four iterations with 2,559 violations,
many of them trunks against the Metal4 supply straps and against each
other. The cleanup pass holds the trunks FIXED so that it cannot move them
off Metal4 and Metal5, and the router neither reports nor repairs a
violation between two fixed or special shapes, so it read 0 violations
while those shorts stayed. The trunk stage therefore left the final
database again (commit after 6d1107e): the setup ECO takes ``10_final``,
and ``make trunk-trial`` builds the trunk stage on its own. The next
attempt is a second layers pass with the trunks routable and the others
fixed, run until the trunks' own violations are gone, before the cleanup;
its violations against fixed shapes are read from the router's report by
net, and the stage fails while any remain.

Setup ECO on the closure database (eco-3)
-----------------------------------------

Commit 88d93f4 (the stage as in eco-2, reading ``10_final``), ``make
final`` from 04:14 to 05:03 (logs ``12_eco.log``, ``12_eco_route_1.log``,
``12_final.log``)::

    eco_input: setup -0.030 ns, total -0.068 ns, hold 0.026 ns, antenna nets 0
    Resized 28 instances: 28 up                  estimate after sizing +0.152 ns
    Inserted 3 hold buffers                      hold +0.026 to +0.031 ns
    setup ECO: 34 cells new, resized, moved or reconnected (3 reconnected)
    setup ECO: 698 nets unrouted, 5 trunk nets kept
    routing: 763 nets to route; violations 3045, 531, 326, 28, 0; 1156 s
    antenna: 2 nets, one pass, 0 left; 2024 s with fill
    setup ECO routing attempt 1: done in 2033 s
    nets renamed: 92
    final: setup 0.147 ns, total 0.000 ns, hold 0.031 ns, antenna nets 0

The worst endpoints on the flow's extraction (``runs/final-paths.png``)::

    1   0.147  u_label_table.scan_label[1]            close_label[1]
    2   0.147  u_label_table.u_equiv.a_read_data[3]   translate_root[5]
    3   0.156  u_label_table.pending_loser[1]         root_map[232][4]
    7   0.158  u_labeler.prev_write_label[7]           u_label_table.seeded[132]
    20  0.188  u_label_table.pending_loser[6]         root_map[147][7]

The sizing took the closure round's scan_label class from -0.030 to
+0.147 ns; its own estimate (+0.152 ns) was 5 ps above the routed result.

Sign-off of the final database (signoff-13 and signoff-14)
----------------------------------------------------------

``make signoff SIGNOFF_JOBS=8`` at commit 87f87c2 on eco-3's ``12_final``
(``--record``, 2718 s of sign-off), and beside it ``signoff run
signoff/kdet.toml --release --out build/signoff/kdet-release -j 6`` on the
same database::

    signoff-13: SIGNOFF PASS kdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-14: SIGNOFF PASS kdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

=================================  ===================================================
Figure (signoff-13)                Value
=================================  ===================================================
Setup, func, slow / typ / fast     +0.147 / +1.719 / +2.512 ns
Setup, shift, slow / typ / fast    +5.034 / +6.383 / +7.122 ns
Hold, func, slow / typ / fast      +0.118 / +0.069 / +0.031 ns
Hold, shift, slow / typ / fast     +0.118 / +0.069 / +0.031 ns
Clock latency, skew, port skew     2.062 ns, 0.654 ns, 0.130 ns; clock slew 60.8 ps
IR drop, power                     0.18% (2.21 mV), 90.6 mW
DRC, LVS, router, antenna          0 markers, clean, 0 violations, no net over ratio
Cells, area                        91,936 synthesized, 96,919 placed, 1.655 mm²
Mutants                            29 of 30, 18 of 20 (survivors 31, 108, 110)
=================================  ===================================================

The project's checks in the same run: ``make clock-tree`` gives ``clk``
1.809 to 2.688 ns (mean 2.165, skew 0.879 ns) and ``reg_clk`` 0.733 to
0.910 ns; ``make view-check`` passes at slow (least slack over the spread
0.114 ns) and fast (0.040 ns, ``cfg_wdata[14]`` hold); the capture test
passes on 4 patterns; ``make acceptance`` fails with 2,233 trunk segments
off Metal4 and Metal5, as on closure-4, since the trunk stage is not in
this database.

``make signoff`` took 4138 s in all (2718 s of sign-off, then the project's
checks in six groups side by side) and exits with an error, because ``make
acceptance`` fails; every other project check and self test passed. The
release run ended in the same 4138 s.
