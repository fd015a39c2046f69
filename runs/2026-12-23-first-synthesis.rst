First synthesis of the full design
==================================

The whole RTL was synthesized with the flow's own script (``make synth``,
``flow/synth.tcl``: Yosys with the ABC area script and the slow Liberty,
cells counted per unit after ABC's buffers are replaced by wires) at both
lane counts, each in a build folder of its own::

    BUILD_DIR=build/synth_l4 make synth MUL_LANES=4
    BUILD_DIR=build/synth_l2 make synth MUL_LANES=2

Counts from ``reports/synth_units.txt`` of each run (RTL of commit 61acc9b).

============================  ===========  ===========
Unit                          4 lanes      2 lanes
============================  ===========  ===========
u_label_table                 33,035       33,035
u_classifier                  25,626       12,722
u_moments                     16,604       16,578
u_registration                3,545        3,586
u_fusion                      2,294        2,294
u_regfile                     1,715        1,715
u_input                       1,665        1,665
u_report                      1,519        1,519
u_labeler                     944          944
u_cfg_port                    107          107
reset synchronizers           14           14
**total**                     **87,072**   **74,183**
============================  ===========  ===========

``MUL_LANES`` is set to 2, the value nearest the planned 32,000 cells. No
lane count comes near it: the label table alone is about 33,000 cells against
the 9,000 planned for labeler and table, and the moments unit about 16,600
against 6,000. The specification's Size section corrects the planned size
and gives the reasons. The locked planned size (64,000) is itself twice the
statement of work's estimate, and 74,183 is within the 1.5 times that the
size check allows of it.

At 2 lanes the floorplan stage computed a cell area of 1.352 mm² after scan
replacement, a core of 2359.20 x 1474.20 um and a die of 2379.36 x 1496.88 um
at 52% utilization.
