Seventh pass: trunk stage and setup ECO in the final database
=============================================================

This pass took the sixth pass's closure database (``10_final``, closure-4,
-0.030 ns at slow, 2,233 clock trunk segments off Metal4 and Metal5) through
two new stages: the trunk stage, which routes the clock trunks again on
Metal4 and Metal5 alone (``11_trunk``), and a setup ECO on the routed
database, which sizes on the extraction and routes only the changed nets
and their neighbours again (``12_eco``). The naming stage follows and
writes the final database ``12_final``. Every stage up to ``10_final`` kept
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

(to be filled in)
