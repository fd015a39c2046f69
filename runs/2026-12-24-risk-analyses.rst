Metal5 across the macro field and padding in the moments unit
=============================================================

The statement of work names two physical risks for this block. West-to-east
data may have to cross the SRAM rows on the Metal5 tracks that the grid, the
clock trunks and the reserved tracks also claim. Padding may also raise the
local density of the flop-heavy moment accumulators. Both were measured on the
routed database of the first full sign-off (signoff-1, the frozen copy
``build/ref-signoff1/9_final.odb``, with ``7_groute.odb`` and the flow's own
extraction ``9_final.spef`` from the same run). The scripts take their
inputs from make variables (``ANALYSIS_ODB``, ``ANALYSIS_GROUTE_ODB``,
``ANALYSIS_SPEF``), so the same targets can later read ``build/kdet/``.

=================================  ===============================  ========
Target                             Script                           Run time
=================================  ===============================  ========
``make metal5-usage``              ``scripts/metal5_usage.tcl``     50 s
``make metal5-usage-selftest``     the same, on a damaged copy      50 s
``make padding-density``           ``scripts/padding_density.tcl``  85 s
``make padding-density-selftest``  the same, on a damaged copy      26 s
=================================  ===============================  ========

Each run used 4 threads and wrote its report to ``build/analysis/``.

Metal5 across the macro field
-----------------------------

The script finds the four macro rows from the macro instances (macros whose
y extents overlap form a row) and takes the two tall spaces between them as
streets A and B. Over a row it counts the Metal5 tracks between the west
end of the row's first macro and the east end of its last one, and over a
street it counts them across the whole core. A shape claims a track when it
touches the minimum-width wire on that track. Straps are the special wires
of the grid, and trunks are the clock nets that reach no flop, latch or
macro clock pin (the convention of the acceptance report). Every other
routed net counts as signal. The run found 1,410 trunk nets, the same
number as the nets that carry the ``clock_trunk`` rule, and all 898
reserved tracks carry their blockage across the die::

    Metal5 tracks 3590 at 0.42 + 0.42 n um, reserved 898 (index 4n+2 from the core edge at y = 11.34), blocked over the die 898
    Metal5 shapes: straps 14171, trunks 6437, signal 23899, pins and cells 0

Tracks claimed in each band (count of tracks, then the share of the band's
track length that each kind covers):

=========  ===========  ======  ========  ============  ===========  ============  ============
Band       y (um)       Tracks  Reserved  Straps        Trunks       Signal        Free
=========  ===========  ======  ========  ============  ===========  ============  ============
row 1      1276 - 1496  524     131       87, 15.9%     0            0             306, 59.1%
street A   853 - 1276   1008    252       84, 7.8%      204, 1.5%    654, 13.4%    14, 52.3%
row 2      633 - 853    524     131       102, 14.6%    13, 0.1%     148, 3.3%     178, 57.0%
row 3      494 - 612    283     71        48, 16.7%     0            0             164, 58.2%
street B   130 - 494    865     216       72, 7.9%      169, 2.4%    497, 10.5%    64, 54.3%
row 4      11 - 130     283     71        48, 16.5%     0            0             164, 58.5%
=========  ===========  ======  ========  ============  ===========  ============  ============

A free track is an unreserved track with no shape in the band, and the free
share is the unreserved track length that no shape covers. The reserved
tracks account for the remaining 25% of every band.

Only row 2 carries signal wire over a macro: 19 nets with 1,381.6 um over
``u_prev_line`` and ``u_equiv``, none of which crosses a macro from edge to
edge. Rows 1, 3 and 4 carry none, and no trunk runs over any macro. No route
crosses an SRAM from edge to edge on Metal5. The floorplan keeps the east
ends of the rows open for routes between the streets, but the analysis did not trace
where those routes run. No trunk wire lies on a track beside a reserved
one, in any band. That matters because a chip wire on a
reserved track would leave 0.22 um to a neighbouring trunk, whose rule asks
for 0.42 um::

    Signal and trunk nets with Metal5 wire over the macros of each row
      row      signal nets    length um edge to edge   trunk nets    length um
      row 2             19       1381.6            0            0          0.0
    non-reserved shapes on reserved Metal5 tracks: 0

The chip therefore has every reserved track to itself. Over the macro
field that is 131 tracks across rows 1 and 2 each (1,391 um and 1,548 um
long) and 71 across rows 3 and 4 each, with nothing of the block on them or
beside them that would constrain a chip wire. The block's own routing kept
a wide margin over the macros. Its signals use at most 3.3% of the track
length there, the straps take 15% to 17%, and 57% to 59% of the length is
free. In the streets, signals and trunks cover 15% and 13% of the length,
and about half stays free. Only 14 of street A's 756 unreserved tracks are
untouched over the whole core width, though. Across a street the reserved
tracks are the only ones that run free from edge to edge.

Padding density in the moments unit
-----------------------------------

Windows are 3 x 3 cells of the global-routing grid (21.6 um on a side, 111 x
70 windows), so that placement and routing are compared over the same
squares. A window counts when cell rows cover at least half of it, and it
belongs to the unit that holds at least half of its cell area, or is mixed
otherwise. Cells are given to a unit by the first part of their flat name
(``u_moments.``). Clock buffers are given to the unit of the gated clock
net that they drive (``clkbuf_5_3_0_u_moments.acc_clock``). Fill is left
out. Padding is one site (0.48 um) on each side of the 23 masters that
``padding_masters`` derives from the slow Liberty file, and the padded
density takes the union of cells and padding along each row.

Congestion is read from the global router's own grid stored in
``7_groute.odb`` (``dbGCellGrid`` capacity and usage per gcell and layer,
as left by the last incremental route of the stage). Global routing was not
run again. The router counts as used the tracks that blockages and the
layer reserve (0.3, 0.25 and 0.1 of Metal2, Metal3 and the upper layers)
take away, so an empty gcell never reads zero. The lowest reading of one
gcell in the rows is 33% on Metal2, 28% on Metal3, 13% on Metal4 and 35% on
Metal5. Only gcells whose centre lies in a cell row are counted, which
leaves the macros out.

=============  =====  =======  =============
Unit           Cells  Padded   Padding adds
=============  =====  =======  =============
u_label_table  34300  18.2%    4.1% of area
u_moments      17258  22.4%    3.9% of area
u_classifier   13506  15.9%    3.6% of area
=============  =====  =======  =============

Windows by unit (mean, 90th percentile and maximum over the windows; pins
are signal pins per 100 um² of rows):

=============  =======  ==================  ==================  ==================
Windows        Count    Density %           Padded %            Pins
=============  =======  ==================  ==================  ==================
u_moments      1179     69.9 / 85.0 / 95.6  72.4 / 88.5 / 98.4  12.4 / 18.2 / 24.4
other units    3692     67.9 / 84.6 / 96.7  70.4 / 88.0 / 100   14.2 / 20.4 / 29.1
u_label_table  1977     67.8 / 79.7 / 95.2  70.3 / 82.3 / 97.8  15.4 / 20.6 / 27.4
u_classifier   743      65.8 / 81.9 / 95.4  68.0 / 85.4 / 97.4  14.3 / 20.8 / 29.1
=============  =======  ==================  ==================  ==================

Global routing over the same windows (mean over the windows of tracks taken
over tracks offered, and the share of gcells with no track left):

=============  ============  ============  ===========  ============
Windows        Metal2        Metal3        Metal4       Metal5
=============  ============  ============  ===========  ============
u_moments      64.9%, 2.4%   71.4%, 3.7%   23.9%, 0.0%  61.2%, 0.5%
other units    71.8%, 9.4%   74.7%, 8.1%   32.4%, 0.1%  60.0%, 1.4%
u_label_table  78.0%, 14.0%  80.3%, 11.8%  39.2%, 0.1%  64.9%, 2.2%
u_classifier   65.9%, 5.2%   71.3%, 5.3%   24.7%, 0.0%  57.3%, 0.5%
=============  ============  ============  ===========  ============

Setup slack at the slow corner was read in the same session with the flow's
libraries and ``constraints/kdet_flow.sdc`` on propagated clocks and the
flow's extraction. The block figures (WNS -0.991 ns, TNS -186.168 ns) are
those of route-1::

      unit             endpoints   worst ns   failing     TNS ns
      u_label_table        18348     -0.991       648   -186.168
      u_labeler             1094      0.061         0      0.000
      u_moments            10690      0.061         0      0.000
      u_classifier          4758      0.530         0      0.000
      worst u_moments endpoints:
           0.061  u_moments.queue_run[1][68]$_DFFE_PP_/D  from u_moments.acc_label[2]$_DFFE_PN0P_/Q

The padded moments area is neither a routing nor a timing hot spot. Its
windows are 2 points denser than those of the other units, and padding adds
2.5 points to them. Its pin density is lower, because its flops are wide
cells with few pins for their area. It reads less than the rest of the block
on Metal2 to Metal4 and about the same on Metal5. A quarter as many of its Metal2 gcells are full
(2.4% against 9.4%), and the label table, not the moments unit, holds most
of the full gcells and every failing endpoint. The moments unit closes with
61 ps to spare on paths inside the unit, from the accumulator's label to the
write-back queue.

The floorplan sizes street B for the moments unit, the classifier and the
report output at the same density as street A, from their cell area without
padding, and placement then aims at the padded utilization of the whole
core plus a margin of 0.10. Measured over the rows, the two streets came out
almost equal, and street B is slightly the emptier. The moments unit holds
half of street B's cell area::

      street    rows um2  cells um2  density   padded    u_moments
      A          1400651     883355    63.1%    65.4%         0.0%
      B          1134617     698448    61.6%    63.8%        50.9%

Self tests
----------

``make metal5-usage-selftest`` writes a copy of the database with one signal
wire on a reserved track over ``u_moment0`` and runs the analysis on it,
then runs it on a database path that does not exist. Both runs must fail::

    damaged copy build/analysis/metal5_damaged.odb: net selftest_reserved_crossing on Metal5 at y = 15.54 from x = 15.08 to 789.56
    non-reserved shapes on reserved Metal5 tracks: 1
      signal selftest_reserved_crossing (14.980 15.440) (789.660 15.640)
    metal5 usage: FAIL (1 shapes on reserved tracks, 0 missing)
    MISSING: database build/analysis/no_such.odb

``make padding-density-selftest`` renames every instance of the moments unit
in a copy (17,261 instances, the three macros included) and gives the
analysis a missing global-routing database. Both runs fail, on
``MISSING: cells of u_moments`` and on the missing input.

Limits
------

* Timing uses the flow's single nominal extraction. Sign-off, with the
  maximum RC at the slow corner, read -1.734 ns for the block, so the
  61 ps of the moments unit is not a sign-off figure.
* The router's usage includes blockages and the layer reserve, so the
  congestion figures compare windows with each other and are not wire
  occupancy. The grid is that of global routing, and detailed routing was
  not measured per window.
* A track counts as claimed when a shape touches its minimum-width wire.
  Tracks that only a spacing rule takes away are not counted, and the vias
  that a chip route needs to reach a reserved track were not studied.
* Both analyses ran on the signoff-1 copy only, not on a rebuild.
