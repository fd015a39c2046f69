Chip-level check of the hand-off views
======================================

The hand-off views of the first full sign-off were read (signoff-1, the copy
in ``build/ref-signoff1/views/``) as a chip team would: the kit's technology
and cell LEF, the abstract and one timing model at a time in an empty
OpenROAD session, with a small chip netlist that holds two ``kdet``
instances. ``make view-check`` (``scripts/view_check.tcl``) ran one session
for the slow and one for the fast model, about 5 s each::

    interface: 29 ports, 243 bits, 237 with a budget clock
    abstract: 2394.72 x 1508.22 um, 245 pins
    model kdet_slow: supply pins VSS and VDD are written as signal pins
    model kdet_slow: clk tree delay min 2.049 max 2.581 ns, spread 0.532 ns
    model kdet_slow: reg_clk tree delay min 0.743 max 0.853 ns, spread 0.111 ns
    netlist: 29 ports of module kdet
    parasitics: 243 ports listed
    chip: u_kdet_bottom R0 at (50.00 50.00) to (2444.72 1558.22)
    chip: u_kdet_top MX at (50.00 1658.22) to (2444.72 3166.44)
    timed checks: 944
    least slack over the spread: 0.070 ns (u_kdet_top/rpt_data[55] hold)
    view check slow: PASS

Every pin of the abstract lies on the edge and layer that the interface
document and the flow's pin layers give it, every budgeted port has its
arcs on the right clock in both models, and the netlist and parasitics
views carry the same ports. All 944 port checks of the two instances (237
budgeted bits each, setup and hold, recovery only for the resets) pass at
both corners.

How the chip session times the model
------------------------------------

A first session with a propagated clock timed the model's arcs from the
clock pin, so a sensor input showed its 1.35 ns hold requirement at the pin
and an output its whole 3.5 ns clock-to-output delay, as for a chip that does
not balance the block's tree. With ideal clocks OpenSTA takes the model's
own clock tree delay out of its arcs (``macro clock tree delay`` in the path
reports), which gives the budgets as the specification sets them, against the
block's registers::

               8.083 ^ u_kdet_top/clk (kdet)
      -2.049   6.034   macro clock tree delay
       1.234   7.269   library setup time

It takes out the minimum tree delay for an input's setup check and the
maximum for its hold check, and the maximum for an output's setup path and
the minimum for its hold path: in each case the one that gives more slack,
because the model does not say which register a port reaches. The check
therefore passes a port only with at least the tree's spread in hand (0.532
ns for ``clk`` and 0.111 ns for ``reg_clk`` at slow, 0.228 and 0.059 ns at
fast).

Results
-------

Worst slack in ns, the same for both instances:

=============  ===========  ==========  ===========  ==========
Interface      Setup, slow  Hold, slow  Setup, fast  Hold, fast
=============  ===========  ==========  ===========  ==========
sensor inputs  3.749        0.897       4.305        0.416
``rpt_ready``  1.599        1.054       2.923        0.453
defect map     2.303        1.376       3.262        0.499
reports        3.367        0.602       3.662        0.231
register port  18.636       0.319       19.301       0.114
scan ports     4.892        0.611       5.564        0.277
resets         7.901                    7.926
=============  ===========  ==========  ===========  ==========

The thinnest is the hold check of ``rpt_data[55]`` at fast: 0.231 ns
against a spread of 0.228 ns, so 0.003 ns in hand. Its true margin depends
on the latency of the report register behind it, which the model does not
give, and any loss in a later build fails the check.

``make view-check-selftest`` (about 36 s) ran the check on the originals and
on nine damaged copies, each with one file replaced::

    selftest original slow: passes
    selftest original fast: passes
    selftest pin_moved: check failed as required (abstract: sen_rgb_data[5] on edge 'north', expected west)
    selftest pin_layer: check failed as required (abstract: map_valid on Metal2, expected Metal3)
    selftest pin_removed: check failed as required (abstract: pin cfg_ack missing)
    selftest setup_arc_removed: check failed as required (model: sen_prf_sol has no setup arc from clk)
    selftest output_arc_removed: check failed as required (model: rpt_data[10] has no Reg Clk to Q arc from clk)
    selftest arc_on_wrong_clock: check failed as required (model: cfg_wr has no setup arc from reg_clk)
    selftest output_late: check failed as required (chip: u_kdet_top/map_valid setup slack)
    selftest model_truncated: check failed as required (cannot read)
    selftest netlist_port_removed: check failed as required (netlist: port rpt_ready missing)
    selftest: 11 passed, 0 failed

A removed arc also shows at the chip, for example ``chip:
u_kdet_top/sen_prf_sol has no setup path``. ``make view-check
VIEW_CHECK_CORNERS=typ`` fails at once with ``view
build/ref-signoff1/views/kdet_typ.lib missing or empty``, since no typical
model is built.

Integration tables
------------------

``make integration-tables`` runs the check and then
``scripts/integration_tables.py``, which writes the pin, layer cover,
reserved track, port slack, clock insertion and feed point tables of
``doc/integration.rst`` from the views, the check reports and
``signoff/kdet_power.toml``. A second run left the document unchanged. On
damaged input it stopped with ``VDD: feed points off the abstract's straps at
x = [1427.58]`` (one strap removed from a copy of the abstract), with a
missing report and with a document without its markers. Its layer cover
figures agree to 0.1% with a scratch KLayout union of the same obstruction
rectangles.

Findings for the chip
---------------------

* The abstract draws the block's own shapes on Metal1 to Metal5 rather than
  a full cover. Metal4 is covered over 65.4% of the outline, Metal2 and
  Metal3 over about 90%, so a chip router sees openings over the block and
  needs a routing blockage there. ``write_abstract_lef -bloat_occupied_layers``
  in ``flow/views/abstract.tcl`` would cover the occupied layers instead.
* The timing models write ``VDD`` and ``VSS`` as plain input pins, not
  ``pg_pin`` groups.
* ``kdet_func.sdc`` and ``kdet_shift.sdc`` source ``/opt/signoff/sdc.tcl``,
  so they run only where the sign-off tool is installed.
* ``kdet_shift.sdc`` gives the scan ports of chains 0 to 6 10 ns each way and
  the sensor inputs 4.2 ns, whereas the specification (and
  ``signoff/kdet.toml``) give 2 ns and 3.3 ns.
* The model's ``clk`` tree delays (2.049 to 2.581 ns at slow) lie 0.16 to
  0.19 ns below the tree report's (2.213 to 2.771 ns), which includes the
  port driver.

Not checked
-----------

The GDS and the two SDC views are checked for presence only, and the SPEF
only for its design name and port list. The chip netlist has no wires
between the chip ports and the instance pins, so no chip-level parasitics
enter the timing. No typical model exists, so the typical corner is not
covered. The views of the new outline (``build/kdet/views``) were not read,
because that build is being rerun; the check and the tables take them with
``VIEW_CHECK_VIEWS=build/kdet/views``.
