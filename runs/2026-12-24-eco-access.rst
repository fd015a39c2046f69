ECO routing stop on DRT-1231
============================

The ECO trials of the first pass stopped in detailed routing on::

    [ERROR DRT-1231] Pin u_label_table._23336_/A1 does not have access point

The third trial was repeated on a copy of its routed database (``build/eco``),
keeping the database just before ``detailed_route``. The cell and its
surroundings are exactly as the first routing left them:

===========================  ===========================================  ===========================================
                             routed database                              before the ECO's routing
===========================  ===========================================  ===========================================
``u_label_table._23336_``    ``sg13g2_a22oi_1`` MX at (1837.92, 854.28)   same master, place and orientation
neighbours in the row        ``_11634_`` inv_1, ``_19565_`` nor2_1,       the same cells at the same places
                             fill_1 on each side
net on ``A1`` (``_40219_``)  routed                                       still routed, not touched by the round
supply and blockages         Metal1 rails only, two reserved Metal5       the same
                             tracks above
===========================  ===========================================  ===========================================

So no padding, strap, reserved track or diode reaches the pin, and the cell
was not resized. Pin access at the start of the ECO's routing ended with
every pin accessed (``#stdCellPinNoAp = 0``). The stop came 40% into the
first iteration, when a worker ripped up ``_40219_`` to clear violations
that the new and moved cells had caused nearby. In an incremental run the
router gives no access point to the pins of nets that kept their wires, so
such a net has none once it is ripped up.

With only the wires of ``_40219_`` destroyed as well, the same database
routed past that point and through its first three iterations
(20,315, 9,402 and 8,988 violations), and then stopped with
``DRT-0206 checkConnectivity error`` on three other nets that had kept their
wires (``_40262_``, ``_40568_``, ``_37602_``, one pin not visited each).
That is the same cause reached by a different check.

A first version of the round routed incrementally, unrouted the named
cell's nets after ``DRT-1231`` and tried again. On a copy of the signoff-1
database (``build/ecotest``, 4 threads) its repair changed 2,032 cells, and
the incremental route stopped on ``_23336_/A1`` once more after about
20 minutes. The error that Tcl catches carries only ``DRT-1231``, without
the pin, and a second ``detailed_route`` in the same session went straight
to pin access on the router's own copy of the design instead of reading the
database again, so a retry in the session cannot be trusted either.

The repair round in ``flow/eco.tcl`` therefore destroys the wires of every
signal net after its changes and routes the whole design once from the
global routes, which ``global_route -end_incremental`` has updated for the
changed nets. That costs a full detailed route per round, and the round
runs once by default.
