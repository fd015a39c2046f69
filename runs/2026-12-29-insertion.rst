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

The figure that counts is that of the final database; the trunk stage has
not run on a database of this step yet.
