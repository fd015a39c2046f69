ECO routing stop on DRT-1231
============================

The ECO trials of the first pass stopped in detailed routing on::

    [ERROR DRT-1231] Pin u_label_table._23336_/A1 does not have access point

We repeated the third trial on a copy of its routed database (``build/eco``)
and kept the database just before ``detailed_route``. The cell and its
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

The repair round in ``flow/eco.tcl`` therefore routes incrementally first,
and after ``DRT-1231`` destroys the wires of every net on the named cell and
tries once more. After any other stop, or a second ``DRT-1231``, it
destroys the wires of every signal net and routes the whole design again
from the global routes. The round also keeps its changes small: the
database entering it is repaired at the sign-off corners before detailed
routing, so the round mainly adds hold buffers and antenna diodes.
