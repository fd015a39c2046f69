Flow timing against sign-off
============================

On the first full pass the flow read WNS -0.991 ns on its own extraction
(route-1) where sign-off read -1.734 ns on the same database (signoff-1).
The flow extracted once with nominal capacitance and timed both corners
with it, and its estimates used the platform's layer values, which give a
via 2 ohm. ``set_layer_rc`` also writes that value into the database, so
the extraction saw 2 ohm a cut as well. Sign-off puts the technology
LEF's 20 ohm back (22 ohm on contacts, 4 and 2.2 ohm on the top vias) and
scales the extracted capacitance by 1.12 at slow and 0.88 at fast (its
SPEF headers carry ``*C_UNIT 1.12 PF`` and ``0.88 PF``).

The flow now defines the slow, typical and fast corners, scales its
estimates and its extraction the same way per corner, and sets the cut
resistance from the technology LEF before it extracts (``flow/setup.tcl``,
``flow/extract.tcl``).

Agreement on the signoff-1 database
-----------------------------------

Each row is one OpenROAD session on ``9_final.odb`` of signoff-1 with
``constraints/kdet_func.sdc`` and propagated clocks, worst slack of the
``clk`` group.

==================================  ==========  ==========  ==========  ==========  ==========  ==========
Parasitics                          setup slow  hold slow   setup typ   hold typ    setup fast  hold fast
==================================  ==========  ==========  ==========  ==========  ==========  ==========
sign-off run (signoff-1)            -1.734      +0.044      +2.012      -0.018      +2.727      -0.034
sign-off's SPEFs, flow session      -1.734      +0.044      +2.024      -0.018      +2.723      -0.034
flow extraction, scaled per corner  -1.734      +0.044      +2.024      -0.018      +2.723      -0.034
flow extraction before (route-1)    -0.991      n/a         n/a         n/a         n/a         -0.013
==================================  ==========  ==========  ==========  ==========  ==========  ==========

The flow's extraction now reads sign-off's figures at slow and fast to the
picosecond and typical setup within 12 ps, inside the 50 ps asked for.

Loss from placement estimates
-----------------------------

The same database timed with ``estimate_parasitics -placement`` and the new
layer values reads -0.561 ns at slow. Over the 3,668 endpoints that are
among the 4,000 worst in both readings, the estimate is optimistic by a
median 0.50 ns (90th percentile 0.84 ns, 99th 1.37 ns), and by 0.65 ns on
the 1,728 endpoints that fail after extraction. The label table carries
most of it (median 0.54 ns, up to 2.27 ns), the moments unit 0.19 ns and
the classifier 0.38 ns.

Net capacitance is not the cause on average. Extracted over estimated
capacitance is 1.04 in total and at the median, and 1.17 at the 90th
percentile of nets above 50 fF. The loss sits on long nets behind weak
drivers, where a detoured route turns a little capacitance into a lot of
transition. On the worst path (``u_labeler.prev_write_label[0]`` to
``u_label_table.seeded[195]``) the data path takes 7.81 ns estimated and
9.25 ns extracted::

    fanout13332 (sg13g2_buf_1)      estimated 0.155 pF, 0.80 ns   extracted 0.234 pF, 1.21 ns
    u_label_table._19636_ (nor4_2)  estimated 0.112 pF, 1.52 ns   extracted 0.143 pF, 1.94 ns

The flow therefore keeps a transition limit of 0.75 ns in its own SDC, so
that repair buffers such nets, and repairs with a setup margin of 0.3 ns at
placement and the clock stage and 0.1 ns at global routing.

Commands: one OpenROAD session per row with ``read_kit_libs`` of
``flow/setup.tcl``, ``read_spef -corner`` for sign-off's three SPEFs, or
``flow/extract.tcl`` and ``read_stage_spef``; the loss from a session that
read the estimates and then sign-off's slow SPEF, with
``report_checks -group_path_count 4000 -endpoint_path_count 1 -format end``
before and after.
