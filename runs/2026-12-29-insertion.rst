Clock insertion step and the new layout run (thirteenth pass)
=============================================================

This pass lays out the current RTL again from synthesis with the flow of
commit 10135a0 (the synthesis with the RTL's register names and the clock
stage of commit 6f2f217, tree 2 of the twelfth pass), and widens the
closure round's clock insertion step.

Layout run
----------

``make route`` and then ``make eco``, ``make closure`` and the later stage
targets one after the other, at 12 threads, in a build folder that held the
synthesis, floorplan, scan and power grid stages of an earlier start of the
same flow inputs (their keys equal). Each stage repeated its twelfth-pass
figure exactly:

==========  ===========================================  =================
Run         Figures                                      Twelfth pass
==========  ===========================================  =================
place-13    -0.160 ns setup after placement              place-12
cts-13      -0.312 ns, -0.586 ns total, hold +0.030 ns   cts-12
groute-12   -0.195 ns, -0.665 ns total, hold +0.021 ns   groute-11
            after repair, -1.195 ns before it
route-9     -1.389 ns, -273.899 ns total, hold +0.001    route-8
            ns, 0 router markers after 21 iterations,
            90 antenna nets (repair round's extraction)
==========  ===========================================  =================

Placement took 21 minutes, the clock stage 9, global routing 9 and
detailed routing 67.

Clock insertion step
--------------------

The trunk stage routes every clock trunk again on Metal4 and Metal5 alone.
On the tenth pass that made the latest ``clk`` sink 0.176 ns later, 0.129 ns
of it in the top three stages of the register tree
(``2026-12-26-trunk-antennas.rst``). The closure round's insertion step
aimed at 2.64 ns on the repair round's extraction and tried only the three
buffers nearest the latest sink.

On route-9's extraction (flow SDC, slow corner) the latest sink is
``u_labeler.stage_dark[5][1]`` at 2.665 ns, and its clock path holds eight
``buf_8`` stages of the register tree. Five of them drive 0.17 to 0.22 pF
and take 0.25 to 0.35 ns each (load in pF, stage delay, arrival)::

    clkbuf_regs_0_clk        buf_16   0.182  0.149  0.198
    clkbuf_0_clk_regs        buf_16   0.177  0.298  0.496
    clkbuf_1_0_3_clk_regs    buf_8    0.169  0.246  0.742
    clkbuf_2_0_1_clk_regs    buf_8    0.090  0.290  1.033
    clkbuf_3_0_1_clk_regs    buf_8    0.059  0.174  1.206
    clkbuf_4_1_0_clk_regs    buf_8    0.193  0.194  1.400
    clkbuf_5_3_0_clk_regs    buf_8    0.185  0.347  1.747
    clkbuf_6_6_0_clk_regs    buf_8    0.028  0.296  2.043
    clkdelay_205             buf_2    0.009  0.128  2.171
    clkbuf_7_12_0_clk_regs   buf_8    0.217  0.205  2.376
    clkbuf_leaf_68_clk_regs  buf_8    0.041  0.287  2.663

The step now tries every buffer on the latest sink's clock path up to the
clock's root, through the clock gates, and keeps in each pass the one trial
that brings the latest sink of the whole clock earliest; its target is
2.46 ns, 2.7 ns less the trunk stage's 0.176 ns and the 0.06 ns by which a
routing moved the tail on the fifth pass.

Probes on route-9, each in a folder of its own at 2 threads:

- A trial read in the session agrees with a new reading of the changed
  database: ``clkbuf_1_0_3_clk_regs`` at ``buf_16`` reads 2.601 ns both in
  the session and by ``scripts/clock_tree_report.tcl`` on the written
  database with the same extraction. With placement estimates instead
  (cts-13's database) the two did not agree (2.477 against 2.726 ns after
  two steps), so the step is judged only on extractions.
- The committed ``flow/closure_prepare.tcl``, run on route-9's database
  and extraction in place of ``9_final``, kept five steps in 3 min 28 s::

      clkbuf_1_0_3_clk_regs  buf_8 -> buf_16   2.665 -> 2.601 ns
      clkbuf_4_1_0_clk_regs  buf_8 -> buf_16   2.601 -> 2.543 ns
      clkbuf_5_3_0_clk_regs  buf_8 -> buf_16   2.543 -> 2.485 ns
      clkbuf_7_12_0_clk_regs buf_8 -> buf_16   2.485 -> 2.478 ns
      clkbuf_3_0_1_clk       buf_8 -> buf_16   2.478 -> 2.434 ns

  Setup went from -1.389 ns to -1.400 ns and the total from -273.899 to
  -252.558 ns; hold stayed at +0.001 ns.
- Ten steps without a target (2.368 ns, skew 0.625 ns against 0.851 ns)
  gave -1.398 ns and -253.041 ns, with 559 failing endpoints against 619
  and no hold miss, read again on the written database.

Repair round and closure round
------------------------------

eco-11 is the repair round on route-9: sizing on the extraction to
-0.348 ns (618 cells new, resized or moved, hold +0.031 ns), a full
reroute with 37 antenna nets, and two antenna passes to 2 and 0. On its
own extraction of ``9_final`` it reads -0.684 ns, -68.965 ns total, hold
+0.020 ns, 569 electrical violators against the flow's 1.20 ns transition
limit and 0 antenna nets (eco-8 of the twelfth pass's tree 1 read
-1.038 ns). The stage took 2 h 28 min, most of it in the full reroute.

closure-7 is the closure round on eco-11's database. Its insertion step
kept the same five steps as the probe on route-9, in another order::

    insertion: latest clk sink 2.655 ns at u_labeler.stage_dark[5][1]/CLK
    clkbuf_5_3_0_clk_regs  buf_8 -> buf_16   2.655 -> 2.590 ns
    clkbuf_1_0_3_clk_regs  buf_8 -> buf_16   2.590 -> 2.527 ns
    clkbuf_4_1_0_clk_regs  buf_8 -> buf_16   2.527 -> 2.471 ns
    clkbuf_7_12_0_clk_regs buf_8 -> buf_16   2.471 -> 2.467 ns
    clkbuf_3_0_1_clk       buf_8 -> buf_16   2.467 -> 2.419 ns
    clk insertion after the passes: latest 2.419 ns, earliest 1.746 ns

Setup stayed at -0.684 ns and the total went from -68.965 to -56.787 ns;
hold went from +0.020 to +0.015 ns. The round's second part, with the
0.5 ns port hold margin, sized to -0.278 ns, put 153 long-wire buffers in
and repaired hold at 198 endpoints with 293 buffers; on the extraction
(old wires for the new nets) it read -0.014 ns and hold +0.030 ns. On its
global routes, without the port margin, it reads +0.724 ns, 0.000 ns total
and -0.581 ns hold (613 cells new, resized or moved). closure-6 (tree 1)
read +0.677 ns and -0.329 ns there; on the older RTL's closure-5 the
global routes' -0.327 ns hold became -0.003 ns on the trunk stage's
extraction (trunk-7). Whether the larger hold figure on global routes
holds on the extraction is not known until the trunk stage's reading.

Trunk stage, first part
-----------------------

trunk-8 is the trunk stage on closure-7's database. Its first part
(``11_trunk_layers``, 33 min) moved 269 trunk cells off the Metal4 straps
(212 mirrored, 57 moved, at most 47.46 um), unrouted 99,019 nets and made
the global routes again in 117 extra iterations, twice giving up the
rule's cost for one trunk net (GRT-0273 on ``clknet_4_3_0_clk_regs`` and
``clknet_7_30_0_clk_regs``, two of the three nets of trunk-7). The first
pass routed the 1,792 trunks alone in 259 s and left 13 markers, all on
those two nets, where trunk-7's first pass left none: Metal4 wires across
``u_labeler.u_prev_line`` (x = 436 to 1,122 um, y = 629 to 849 um) at
x = 803, 812 and 838 um, shorts with the VDD and VSS straps and with the
macro's obstruction at its edges. Both nets join a buffer below that macro
(y = 611 and 614 um) to buffers above it (y = 883 and 932 um). No trunk
was over the antenna ratio.

A probe on the stage's global routes (``11_trunk_placed``) found the cause
in the guides: of the 1,792 trunk nets, these two alone have guides on
TopMetal1, and these cross the macro (x = 821 to 828 um, y = 605 to 864 um,
and x = 806 to 814 um, y = 619 to 864 um). Every trunk net keeps the rule
in the database. So where the global router gives up a trunk's rule for
congestion it routes the net in the signal range, up to TopMetal1, while
the first pass allows Metal4 and Metal5 only; over the macro Metal4 holds
its supply pins and Metal5 runs across, so the router could not follow the
guide. The mend rounds of the stage's second part route the trunks again
on the same guides, so they are not expected to clear these markers; no
mend has been made or run yet.

Its second part (``11_trunk_cleanup``: the other nets around the trunks,
then up to three mend rounds that route the trunks again with the rest
fixed) was stopped 2 minutes in, since it could not end within the
session, so no
trunk stage database of this pass exists yet, and the mend rounds have not
run on these 13 markers.

``runs/trunk8-excerpt.txt`` holds the log lines of eco-11, closure-7 and
trunk-8 and the first pass's 13 markers, and ``runs/trunk8-first-pass.png``
is trunk-8's ``11_trunk_layers`` database (Metal4, Metal5 and TopMetal1
over the placement blockages; only the trunks are routed).

The figure that counts is that of the final database.
