Global routing
==============

Global routing (``make groute``, ``flow/global_route.tcl``) reads the clock
stage's database, routes signals on Metal2 to TopMetal1 and clock trunks on
Metal4 and Metal5, repairs timing on the routed wires, repairs antennas and
places plain fill.

Trunks across the macro rows
----------------------------

The first tree left branch buffers on the far side of the SRAM rows, and
global routing with the trunk rule never converged (record "Clock tree").
Once the clock stage moved tree buffers to the centre of their loads, a
scratch run with the same settings (Metal2 reserve 0.65, Metal3 0.5, upper
layers 0.15) ended with no overflow after 20 iterations::

    Metal2   249042  152167  61.10%  0 / 0 / 0
    Metal3   424325  280154  66.02%  0 / 0 / 0
    Metal4   605915  182826  30.17%  0 / 0 / 0
    Metal5   550232  217308  39.49%  0 / 0 / 0
    TopMetal1 125016   2441   1.95%  0 / 0 / 0

Detours
-------

The stage run with those settings read, on global-routing parasitics::

    global_route wns -1.998 tns -616.531 hold_wns -0.265

against -0.095 ns after the clock stage. The worst path ran from
``u_labeler.dec_merge`` into the label table's seeded flags, and its nets
carried far more wire than placement had estimated::

    u_labeler.dec_merge/Q        0.194 pF  slew 1.229 ns
    u_label_table._17058_/Y      0.249 pF  slew 1.569 ns
    fanout11609/X (buf_1)        0.348 pF  slew 2.191 ns

With 65% of Metal2 and 50% of Metal3 held back, these nets went around the
congested streets. A scratch run with a reserve of 0.3, 0.25 and 0.1
converged in 7 iterations and read::

    global_route_probe          wns -0.987 tns -160.336 hold_wns -0.149
    after repair_design and repair_timing on those wires:
    global_route_probe_repaired wns -0.335 tns -0.797

The stage now uses that reserve and repairs slew, capacitance, setup and
hold on the global routes before antenna repair, rerouting the changed nets
incrementally. Diodes from antenna repair are legalized again afterwards,
because the first run's check failed on padding beside one of them::

    [WARNING DPL-0011] Padding check failed (1).
     u_regfile.access_data\[0\]$_DFF_P_

Result
------

``make groute`` on the clock stage's database (``build/kdet/7_groute.odb``):

==============================  ==========  ==========  ==========  ========
Point                           WNS (ns)    TNS (ns)    Hold (ns)   Overflow
==============================  ==========  ==========  ==========  ========
global route, reserve 0.65/0.5   -1.998      -616.53     -0.265      0
global route, reserve 0.3/0.25   -0.987      -160.34     -0.149      0
after repair on routed wires     -0.261      -0.695      +0.030      0
==============================  ==========  ==========  ==========  ========

Global routing converged after 7 iterations. Repair removed 71 rebuffer
chains on the way. Antenna repair found 241 violations, then 37, 4 and none.
