Tenth pass: trunk antennas while the trunks are alone (trunk-6)
===============================================================

The ninth pass (trunk-5, ``2026-12-26-trunk-first.rst``) routed every
trunk on Metal4 and Metal5 with 0 router markers, but its antenna passes
gave one trunk a diode, after which the router routed that trunk again on
Metal2 and Metal3, and left two other trunks without wires. This pass
finds the step that took the two wires and changes the stage at both
causes. Runs are in the clone of the ninth pass (``/work/run9``, the
seventh pass's build folder, every stage up to ``10_final`` with its key)
at 12 threads unless a line says otherwise.

Probes
------

probe-p2: the first antenna pass in full on trunk-5's others-pass
database (``11_trunk_clean_0``), then the second pass in steps, in the same
openroad process, with each trunk's wire (opcode count, pin count and the
wire type of its first path) compared after each step::

    step start:     0 trunks changed; types FIXED 1198
    step pass1:     clknet_3_6_1_clk 530 codes 7 pins FIXED -> 764 8 ROUTED
    step check2:    (as after pass 1)
    step repair2:   clknet_3_2_0_u_label_table.u_map_gate.u_cell_clone4_gclk 386 7 FIXED -> none 7
                    clknet_7_98_0_clk_regs 366 7 FIXED -> none 7
    after repair2:  both without a wire, 39 guides each
    step legalize2: (as after repair2)

So ``repair_antennas`` of the second pass (4 nets over the ratio, 6 diodes,
none of them on the two trunks) took the two trunks' wires, their pins
unchanged. The probe was stopped in the router of the second pass.

probe-fresh: the stage's antenna step (``flow/trunk_antenna.tcl`` with the
wire keeping below, 6 threads) on the database that probe-p2 wrote after
its first pass, read in a new process: the second pass found the same 4
nets and 6 diodes, and ``repair_antennas`` took no trunk wire
(``0 trunk wires written again``). In a process that had run a first
antenna pass, it took two; read fresh, none. The probe was stopped in its
router to free the cores for trunk-6.

probe-diodes: ``flow/trunk_diodes.tcl`` on trunk-5's first-pass database
(``11_trunk_layers``, the trunks routed alone). With the other nets'
guides in place, ``repair_antennas`` inserted 291 diodes, and the script
stopped on the first one that lay on a net without a wire (``ANTENNA_636``
on ``net10644``): for a net without a wire it judges the global route.
With those guides held back while it runs: 1 trunk over the ratio
(``clknet_3_6_1_clk``), 1 diode, on it, no cell under a Metal4 strap; a
first pass on that database (``flow/trunk_pass.tcl``, mode first, 40
iterations) went 10 and 0 router markers in 253 s, and the antenna check
after it found 0 nets.

probe-encode: 200 trunk wires of that database each taken apart into
operations (``wire_operations``), destroyed, and written again into a new
wire (``encode_wire``): all 200 came back with the same opcodes and data.

Changes (commit 6e41da7)
------------------------

- ``flow/trunk_diodes.tcl`` (new): after a first pass, with the trunks the
  only routed nets and every other net's guides held back,
  ``check_antennas`` and ``repair_antennas`` (``-ratio_margin 10``, as the
  antenna passes); a diode on a net that is not a trunk stops the stage;
  the diodes are legalized, moved off the Metal4 straps as the trunk cells
  are, and get access points. ``flow/trunk_route.tcl`` runs it after each
  first pass and runs a first pass again while a trunk is over the ratio,
  at most twice; ``11_trunk_layers`` is the last first pass's database.
- ``flow/trunk_pass.tcl``: a first pass takes trunks that still have
  wires, as ROUTED, so that it can move them for the ones it routes again.
- ``flow/trunk_layers.tcl``: ``set_wire_type`` split into
  ``wire_operations`` and ``encode_wire``; ``trunk_antenna_passes``, the
  antenna passes of ``flow/eco_procs.tcl`` with each trunk's wire kept
  before ``repair_antennas`` and written back, FIXED, where it was taken
  with the trunk's pins unchanged; ``flow/trunk_antenna.tcl`` uses it.
  ``hold_all_guides`` moved here from ``flow/trunk_pass.tcl``.

Result (trunk-6, commit 6e41da7)
--------------------------------

First part (``11_trunk_layers``, 1,200 s): moves and global routes as on
trunk-5 (211 trunk cells blocked, 191 cleared by mirroring, 20 moved, the
largest move 44.58 um); first pass 0 markers in 269 s; 1 trunk over the
ratio (``clknet_3_6_1_clk``), 1 diode; first pass again 0 markers in
250 s; antenna check 0 nets.

Second part (``11_trunk``, 7,136 s): the others pass, trunks FIXED and
every other net routable, went 54,382, 21,550, 17,523, 1,028, 162, 25, 17,
17, 13, 6, 6, 4 and 0 markers in 4,829 s (6,209,908 um of wire, 3,055 um
on TopMetal1). The antenna passes found 136 nets over the ratio, none of
them a trunk, added 269 diodes, left 6 nets, added 7 diodes and left
none; in neither pass did ``repair_antennas`` take a trunk's wire
(``0 trunk wires written again, 0 trunks with diodes``), the router
reports of both passes hold 0 markers, and every trunk's wire and pins
came out of the passes as they went in (``0 trunk nets to route again``).
The last step found every net routed and 0 antenna nets and placed
112,729 fill cells. ``scripts/acceptance.tcl`` on ``11_trunk``
(``THREADS=2``, outside make)::

    clock nets: 3332, trunk 1198, leaf 2134
    minimum-area patches off Metal4 and Metal5 on trunk nets, not counted: 9134
    pin access segments below Metal4 on trunk nets, within 1.00 um of their pin: 0
    clock trunk segments off Metal4 and Metal5: 0
    padding violations: 0
    reserved Metal5 track overlaps: 0
    acceptance: PASS

Setup ECO and naming (eco-4, commit ca0198b): ``flow/eco_setup.tcl`` now
takes ``11_trunk`` and its routing step runs ``trunk_antenna_passes``.
On the extraction of ``11_trunk`` the flow read setup -0.166 ns (total
-1.370 ns) and hold -0.087 ns at its corners (closure-4's ``10_final``
read -0.030 and +0.026 ns, ``2026-12-26-trunk-eco.rst``); sizing and hold
repair changed 232 cells (94 of them reconnected) and read +0.078 and
+0.030 ns; 3,401 nets were unrouted, 73 trunk nets beside changed cells
kept their wires, and the router routed 3,679 nets (7,281 to 0 markers
and 175 to 0 in its guide and optimization iterations, 1,385 s). One
antenna pass: 4 nets, 6 diodes, 0 nets left, no trunk wire taken; the
whole routing step took 2,452 s. The naming stage renamed 92 nets and
read, on its own extraction, setup +0.046 ns, total 0.000, hold +0.023
ns (``build/kdet/logs/12_final.log``).

Sign-off (signoff-15 and signoff-16)
------------------------------------

signoff-15 is ``make signoff THREADS=12 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at commit ca0198b on eco-4's ``12_final``, in the
same clone. Sign-off took 2,369 s and ends::

    SIGNOFF PASS kdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv`` and the run's report)::

    setup  func   slow +0.04645  typ +1.7339  fast +2.5247 ns
           shift  slow +4.9079   typ +6.3061  fast +7.0768 ns
    hold   func   slow +0.033972 typ +0.031062 fast +0.023452 ns
           shift  slow +0.033972 typ +0.031037 fast +0.023476 ns
    worst setup path: u_moments.pick_rebased[0] to u_moments.acc_sv_top
    clock slew 68.781 ps at typical; port registers of clk at 2.088 ns mean
    (slow), port skew 0.19329 ns; reg_clk 0.830 ns mean, 0.13682 ns
    IR drop VDD 0.18508% (2.22 mV), VSS 0.17708% (2.12 mV); power 90.57 mW
    routing 0 opens of 97,229 signal nets, 0 shorts, 0 rule violations
    antenna 0 nets; DRC 590 KLayout rules, 0 markers; LVS clean
    cells 91,936 synthesized; cell area 1.65833 mm²; wire 6.20956e+06 um
    mutants 29 of 30 and 18 of 20

The project's checks in the same run all pass except ``make clock-tree``::

    acceptance of build/kdet/12_final.odb
    clock nets: 3332, trunk 1198, leaf 2134
    pin access segments below Metal4 on trunk nets, within 1.00 um of their pin: 0
    clock trunk segments off Metal4 and Metal5: 0
    padding violations: 0
    reserved Metal5 track overlaps: 0
    acceptance: PASS

    parasitics: extracted (build/kdet/12_final.spef), capacitance scaled by corner
    clk: 12700 sinks, insertion delay min 1.869 mean 2.192 max 2.864 ns, skew 0.995 ns,
         latest u_labeler.stage_tone\[4\]\[2\]$_DFF_P_/CLK
    reg_clk: 84 sinks, insertion delay min 0.728 mean 0.872 max 0.912 ns, skew 0.184 ns
    CLOCK TREE FAIL

The latest register is the one for which the closure round's insertion
step sized ``clkbuf_7_13_0_clk_regs`` up on the fifth pass (2.760 to
2.689 ns, ``2026-12-25-closure-pass5.rst``). That step ran on routes over
Metal2 to Metal5; the trunk stage then routed every trunk again on Metal4
and Metal5 alone, and the branch came out 0.176 ns later than on the
seventh pass's database (2.688 ns, signoff-13). A probe timed the path
into ``u_labeler.stage_tone[4][2]`` on both final databases with their own
extraction (``report_checks -format full_clock_expanded``, 2 threads,
outside make); the launch clock path, stage by stage (load in pF, stage
delay in ns, seventh pass then tenth pass)::

    clkbuf_regs_0_clk        0.193 0.149    0.198 0.149
    clkbuf_0_clk_regs        0.172 0.305    0.211 0.319
    clkbuf_1_0_3_clk_regs    0.162 0.241    0.233 0.264
    clkbuf_2_0_1_clk_regs    0.098 0.286    0.102 0.378
    clkbuf_3_0_1_clk_regs    0.065 0.186    0.061 0.189
    clkbuf_4_1_0_clk_regs    0.186 0.203    0.193 0.196
    clkbuf_5_3_0_clk_regs    0.180 0.327    0.180 0.349
    clkbuf_6_6_0_clk_regs    0.044 0.289    0.042 0.296
    clkbuf_7_13_0_clk_regs   0.214 0.142    0.220 0.145
    clkbuf_leaf_101_clk_regs 0.034 0.273    0.035 0.293
    register clock pin       2.688          2.863

0.129 of the 0.175 ns lie in the top three stages of ``clk_regs``: the
nets of ``clkbuf_0_clk_regs`` and ``clkbuf_1_0_3_clk_regs`` carry 0.039
and 0.071 pF more on their Metal4 and Metal5 routes, and the stage into
``clkbuf_2_0_1_clk_regs`` takes 0.092 ns more. The miss stands in
``signoff/pending`` (clock-insertion). The closure round's insertion step
was not run on the trunk stage's extraction in this pass.

signoff-16 is ``signoff run signoff/kdet.toml --release --out
build/signoff/release -j 6`` on the same database and commit, started
beside signoff-15: ``SIGNOFF PASS kdet: 30 passed`` in 3,028 s.

Metal5 over the macro field on this database (``make metal5-usage`` in
signoff-15; tracks claimed per band, count and share of the band's track
length; the pins and cells column, 0 in every band, left out)::

    band      tracks reserved         straps         trunks         signal           free
    row 1        524      131     87  15.89%      0   0.00%      0   0.00%    306  59.11%
    street A    1036      259     87   7.86%    220   1.61%    694  16.34%      1  49.19%
    row 2        524      131    102  14.63%     22   0.25%    125   1.89%    195  58.23%
    row 3        283       71     48  16.68%      0   0.00%      2   0.16%    162  58.07%
    street B     837      209     70   7.86%    186   2.09%    505  11.64%     40  53.44%
    row 4        283       71     48  16.45%      0   0.00%      0   0.00%    164  58.46%
    non-reserved shapes on reserved Metal5 tracks: 0

No trunk crosses a macro row on Metal5; 7 signal nets cross row 2 and one
crosses row 3 (813.6 and 342.8 um over the macros). Two trunk tracks in
street B lie beside reserved tracks (114.3 um).

Kit density rules on the final GDS
----------------------------------

``make kit-density VIEW_THREADS=8`` on this pass's ``12_final.gds``, in the
same clone after signoff-15, took 1,233 s and fails, as the block has no
metal fill (minimum and maximum in brackets)::

    Activ      35.68%  [35, 55]
    GatPoly    19.61%  [15, -]
    Metal1     31.11%  [35, 60]
    Metal2     20.07%  [35, 60]
    Metal3     26.10%  [35, 60]
    Metal4     18.11%  [35, 60]
    Metal5     13.03%  [35, 60]
    TopMetal1  10.61%  [25, 70]
    TopMetal2   0.00%  [25, 70]
    Violated rules: M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c,
                    M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h

The kit's extra DRC rules were not run.
