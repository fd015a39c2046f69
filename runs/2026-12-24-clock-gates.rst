Clock gates cloned by placement
===============================

On the first pass the slowest clock branch was the label table's map gate,
2,040 registers over 1,242 x 578 um with eight buffer levels below the gate,
and every other branch was padded up to it by delay chains in front of the
register root and the other gates. The clock stage now clones a large gate
before the tree is built: the registers are split into k-means groups by
placement, each group gets its own copy of the gate at its centre with the
same clock, enable and test enable, and the upper tree then reaches the
copies instead of one gate reaching the whole area.

Two rules were tried on the same placement (place-6), both timed with the
placement estimates at the slow corner with maximum RC, clock wires as
Metal4, by ``scripts/clock_tree_report.tcl`` on the clock stage's database:

=========================================  ======  ==========  ==========  ==========  ==========
Rule                                       Clones  Branches    clk max     clk mean    clk skew
=========================================  ======  ==========  ==========  ==========  ==========
over 256 registers (cts-5, committed)      11      85          3.156 ns    2.826 ns    0.579 ns
over 256 registers or 400 um (cts-span)    37      109         2.809 ns    2.484 ns    0.544 ns
=========================================  ======  ==========  ==========  ==========  ==========

With the first rule the map gate became eight gates of about 255 registers,
and the three largest moments gates two or three each. The slowest branch
was then the moments unit's stage gate, 211 registers spread over
1,421 x 450 um, whose subtree still has five levels (1.07 ns from the gate's
output to the registers), and the balance passes padded the register root
with five delay buffers (0.6 ns) to match it::

    clk balance pass 1: 85 branches, slowest 3.017 ns, fastest 1.980 ns, 236 delay buffers added
    clk balance pass 5: 85 branches, slowest 2.981 ns, fastest 2.782 ns, 0 delay buffers added

Cloning also by spread, one gate per 400 um of the larger side of the
registers' box and never fewer than 16 registers a gate, split the moments
gates too and took the slowest branch mean to 2.600 ns::

    clk balance pass 4: 109 branches, slowest 2.600 ns, fastest 2.400 ns, 0 delay buffers added

Its latest sink is then an SRAM clock pin (``u_trc_line`` ``A_CLK``), which
joins a leaf net of its own. The spread rule was measured after the
committed run had passed its clock stage, so the routed database of this
pass carries the first rule. Both are over the 2.7 ns target at this
estimate; the spread rule is the first change for the next pass, with the
SRAM clock pins' own leaf buffers next.

The clones are plain copies of ``sg13g2_slgcp_1`` with ``SCE`` on
``test_mode``, so the test-mode rule check and the scan description treat
them as any other gate. The enable net of a cloned gate reaches all its
copies, and the clock stage's repair buffers it: the first timing after the
tree read -2.72 ns at ``u_map_gate.u_cell_clone7/GATE`` before repair and
-0.025 ns after.
