ECO round trials
================

The ECO round (``flow/eco.tcl`` with ``ECO_ROUND=1``) was tried three times
on copies of the routed database in ``build/eco/``, from the same
extraction that route-1 reports (WNS -0.991 ns, hold -0.013 ns in the flow's
timing). None of them reached a final database, so the flow keeps the round
off by default and the sign-off figures are those of the routed database
without it.

Each trial repaired the same way before routing::

    [INFO RSZ-0035] Found 8 fanout violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    [INFO RSZ-0038] Inserted 14 buffers in 21 nets.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO RSZ-0051] Resized 168 instances: 168 up, 0 up match, 0 down, 0 VT
    [INFO GRT-0012] Found 83 antenna violations.   (then 3, then 0)

===  ===================================================  ==========================================
Try  Change                                               Outcome
===  ===================================================  ==========================================
1    repair, antenna repair after incremental routing     ``DPL-0011 Padding check failed (27)``
                                                          on the new diodes
2    diodes legalized with unchanged cells locked,        ``DRT-1231`` no access point on
     576 nets rerouted                                    ``rebuffer18984/X`` and ``u_label_table._23336_/A1``
3    nets of cells within 3 um of a changed cell          ``DRT-1231`` on ``u_label_table._23336_/A1``
     rerouted as well (2,341 nets)                        again
===  ===================================================  ==========================================

The third try shows that the missing access point is not caused by the
wires of the neighbours. Not yet checked: whether ``_23336_`` was resized
to a master whose pin ``A1`` is covered by its neighbour's padding, the
grid or a diode placed beside it. That, and a repair round whose setup
figure is read before routing, are the next steps.
