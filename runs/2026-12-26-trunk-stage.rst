Eighth pass: trunk stage with the trunk cells off the supply straps (trunk-4)
=============================================================================

The trunk stage of the seventh pass (trunk-3, ``runs/2026-12-26-trunk-eco.rst``)
left every clock trunk on Metal4 and Metal5, but sign-off found 106 shorts
on its database (signoff-12). This pass reads that stage's router reports
for the cause and runs the stage again with a fix for each part of it. It
ran in a clone at commit f6746c6 with a copy of
the seventh pass's build folder, so every stage up to ``10_final``
(closure-4) kept its key, at 12 threads.

Cause, from the trunk-3 reports
-------------------------------

The layers pass of trunk-3 ended with 2,559 router markers
(``trunk_layers_drc.rpt``). Sorted by the nets that each names, with the
trunk nets as ``make acceptance`` takes them (1,198 nets)::

    trunk against signal wire (fixed in that pass)   1,799
    trunk against the VDD or VSS straps                 395
    one trunk net alone (spacing to itself)             259
    trunk against trunk                                 106

Of the markers that name a trunk and a strap, every one lies within 1.5 um
of a trunk pin. In that pass a trunk pin is reached only by a via stack from
Metal1 up to Metal4, since Metal2 and Metal3 lie outside its range, and a
probe of the pins against the Metal4 straps (1.2 um wide, 104 of them)
found 319 of the 4,526 trunk pins under a strap: such a pin has no legal
stack. The cleanup pass then held the trunks fixed, the router neither
reports nor repairs a violation between two fixed or supply shapes, and
the shorts stayed to sign-off.

Changes (commits 09d3271 and f6746c6)
-------------------------------------

- ``flow/trunk_place.tcl``: a trunk pin is blocked when it lies within
  0.5 um of a Metal4 strap (spacing 0.21 um and half the Via3 pad, rounded
  up) and less than a track (0.48 um) of it lies outside that zone. A
  blocked cell is first mirrored about its upright axis, which keeps its
  place and footprint; a cell that mirroring does not clear is moved by the
  legalizer with placement blockages over the zones and every other cell
  locked. The stage fails while any trunk pin stays blocked.
- ``flow/trunk_route.tcl``: fill out, the moves, new global routes for the
  trunks and for the other nets of the moved cells (their wires go), pin
  access again with the signal range, then the layers pass in a process of
  its own.
- ``flow/trunk_pass.tcl``: one routing pass in a process of its own, either
  a trunks pass (trunks routable on Metal4 and Metal5, every other wire
  fixed) or an others pass (trunks fixed, every other net routable); it
  counts the router's markers by the class of the nets named.
- ``flow/trunk_cleanup.tcl``: an others pass that must end with 0 markers,
  then rounds of a trunks pass (8 iterations) and an others pass, until a
  trunks pass leaves no marker between trunks, against a strap or on a
  trunk alone (at most three rounds; the stage fails otherwise), then the
  antenna passes and fill.

Those two commits also made ``11_trunk`` the setup ECO's input; the commit
that records this pass returns the ECO to ``10_final``, byte for byte as in
commit 97c0e25, so the final database keeps its stage keys, and the trunk
stage stays a trial (``make trunk-trial``).

Runs
----

``make final THREADS=12`` in the clone (logs ``11_trunk_layers.log``,
``11_trunk_layers_pass.log``, ``11_trunk_clean_*.log``,
``11_trunk_mend_*.log``, ``11_trunk_cleanup.log``).

Trunk cells and the layers pass::

    trunk cells off the straps: 211 blocked, 191 cleared by mirroring
    trunk cells off the straps: 20 moved, largest move 44.58 um, 0 still blocked
    trunk layers: 156 other nets of the moved cells unrouted
    trunk cells placed: 375 s
    trunk_layers: Metal4-Metal5 for 1198 trunk nets and 156 unrouted nets, 95621 nets fixed
    violations after iterations 0 to 3: 13007, 4615, 4294, 3621
    markers by class: trunk-trunk 218, trunk-supply 27, trunk-signal 2024, trunk 219,
                      signal-signal 920, signal-supply 187, signal 26
    trunk layers pass: 5068 s

The markers against a strap fell from 395 to 27. The 156 nets of the moved
cells, routed in this pass on Metal4 and Metal5 alone, brought the
signal classes, which the next pass mends. ``make acceptance`` on this
database (``ACCEPT_ODB``, by hand): 0 trunk segments off Metal4 and Metal5,
0 pin access segments below Metal4, 0 padding violations, and 3 overlaps of
a reserved Metal5 track by the leaf net ``clknet_leaf_388_clk_regs``, one of
the nets routed in the layers pass (routable in the passes after it).

First others pass (``trunk_clean_0``)::

    violations after iterations 0 to 7: 2638, 2636, 2636, 91, 12, 4, 4, 0
    trunk_clean_0: 1406 s

The router changed nothing in its first three iterations (the same wire
length to the micron); the fourth rips up more and mends almost all, as
in trunk-3's cleanup pass (1307, 1306, 1306, 27). A first start of this
pass was stopped at its fourth iteration, read wrongly as stuck; a probe
with one iteration on the layers pass's database listed its 2,638 markers:
1,494 between a trunk and an older signal wire, and 1,144 that name one of
the nets first routed in the layers pass.

First round (``trunk_mend_1``, ``trunk_clean_1``)::

    trunk_mend_1: violations 806, 806, 605, 557, 469, 431, 410, ...
    trunk_mend_1: markers by class: trunk-trunk 28, trunk-supply 13, trunk-signal 291, trunk 41
    trunk_mend_1: 3207 s
    trunk_clean_1: violations 58, 58, 58, 0

Second round (``trunk_mend_2``), after which the run was stopped::

    trunk_mend_2: violations 392, 392, 392, 336, 323, 317, 305, 300
    trunk_mend_2: markers by class: trunk-trunk 27, trunk-supply 15, trunk-signal 221, trunk 35
    trunk_mend_2: 3074 s

The markers that only a trunks pass can mend stayed where the first round
left them (82, then 77), so a third round would not have reached 0 and the
stage would have failed; the run was stopped at the start of
``trunk_clean_2``, and nothing after ``11_trunk`` (setup ECO, names,
sign-off) ran on this pass. The final database stays eco-3's, signed off
in signoff-13.

Where the last markers lie
--------------------------

A probe of ``11_trunk_mend_2.odb`` (trunk pins as placed, against
``trunk_mend_2_drc.rpt``) put the 77 markers at 33 places, all on Metal4:

- 74 lie within 1.5 um of a trunk pin, 3 farther;
- 43 of them lie where both the input and the output pin of one trunk cell
  are within 1.5 um (``sg13g2_buf_2``, ``buf_8``, ``buf_16``,
  ``slgcp_1``): the two via stacks of one buffer land on Metal4 too close
  for two nets, or a trunk's Metal4 wire leaves one stack past the other;
- 15 still name a supply strap, though no trunk pin lies within 0.5 um of
  one.

So the cause of the rest is the stage's own premise: with Metal2 and
Metal3 closed to trunks, each trunk pin must take its own stack straight to
Metal4, and in a routed design whose other wires are fixed there is not
always room for two stacks over one small buffer. Each round costs about
50 minutes and mended none of these 33 places.

Probe: trunks routed first
--------------------------

To see whether the trunks route cleanly on Metal4 and Metal5 when nothing
else is routed yet, a probe took the seventh pass's global-routed database
(``7_groute.odb``, same build folder), at commit eb50ead and 12 threads, in
two OpenROAD sessions outside ``make`` (scripts in /tmp, not kept):

1. ``remove_fillers``, ``global_route -start_incremental``,
   ``move_trunk_cells`` of ``flow/trunk_place.tcl`` with the stage's margin
   (0.5 um) and track (0.48 um), ``global_route -end_incremental``,
   ``pin_access`` with the signal range, then every guide of every net
   that is not a trunk destroyed, and ``write_db``;
2. ``set_routing_layers -signal Metal4-Metal5`` and ``detailed_route
   -no_pin_access -droute_end_iter 5``.

Its output::

    trunk cells off the straps: 211 blocked, 191 cleared by mirroring
    trunk cells off the straps: 20 moved, largest move 44.58 um, 0 still blocked
    probe: 1199 trunks, 95330 nets without guides (848989 guides), 235 s
    violations after iterations 0 to 5: 3439, 98, 30, 2, 2, 2
    probe route: 309 s

The router took the nets without guides as nothing to route and routed
the 1,199 trunks alone in about five minutes. Two markers stayed, one
short of ``clknet_1_0_3_clk_regs`` against VSS on Metal4 at x = 424.3 um,
y = 593.7 to 596.7 um, at the top edge of the SRAM
``u_moments.u_moment2.u_macro`` (which reaches y = 596.74 um), where the
macro's Metal4 supply lies; why the trunk's Metal4 wire runs there was not
read further. The trunk pins' via stacks,
which the alternating passes could not place beside fixed wires, routed
without a marker here.

Next attempt
------------

Route the trunks before the other nets, in the routing stage, while
Metal2 to Metal5 are still empty beside the trunk pins, as in the probe: a
trunks pass with the other nets' guides held back, then the full routing
with the trunks fixed, and the same order in the closure round's full
reroute. The trunk cells' mirroring and moves off the straps stay in front
of it, and the last short against VSS is read first. That reorders the
routing stage and so takes a full run from the routing stage (about six
hours to ``12_final``), which did not fit beside sign-off in this session.
