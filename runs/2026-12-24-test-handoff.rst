Test hand-off: scan chains, test-mode rules and a capture test
==============================================================

Three new checks of the test hand-off ran on the routed database of the
first full sign-off (signoff-1, the copy in ``build/ref-signoff1/``). They are
in ``flow/test_handoff.mk``. The database and netlists come in through the
make variables ``TEST_ODB``, ``TEST_NETLIST`` and ``TEST_SYNTH_NETLIST``, and
all output goes to ``TEST_DIR`` (``build/handoff-test/``). ``make
test-handoff`` runs the three checks and their self tests one after another.

Scan chains
-----------

``make scan-chains`` (``scripts/scan_chains.tcl``) opens ``9_final.odb``
read-only in OpenROAD. It traces each chain from ``scan_out[n]`` back to
``scan_in[n]`` through scan inputs, buffers and inverters, and traces every
flop's clock back to a port through buffers, inverters and clock gates. It
took 5 s. The summary is committed as ``2026-12-24-scan-chains.txt``, and the
flop order (12,736 rows) stays in ``build/handoff-test/scan_chains.csv``.

=====  =======  ======  ==========  =====================
Chain  Clock    Length  Inverters   Flops behind a gate
=====  =======  ======  ==========  =====================
0      clk      1808    0           1294
1      clk      1807    0           1249
2      clk      1808    0           1118
3      clk      1807    0           164
4      clk      1808    0           748
5      clk      1807    0           993
6      clk      1807    0           1584
7      reg_clk  84      0           73
=====  =======  ======  ==========  =====================

All 12,736 flops are on a chain and every chain has one clock. There are no
lockup latches and no non-scan flops. The four synchronizers (both reset
synchronizers, ``u_regfile.u_req_sync`` and ``u_cfg_port.u_ack_sync``) are
on the chains, each with its second stage right after its first stage. The
order is the same, flop by flop, as in the stitching report
``build/kdet/reports/scan_chains.txt`` as it stood during this run. The only
storage off the chains is:

* the enable latches of the 75 ``sg13g2_slgcp_1`` clock gates, which are held
  open by ``SCE``, traced to ``test_mode``
* the 8 SRAM macros. Their arrays and read data cannot be scanned, and every
  ``A_BIST_EN`` and ``B_BIST_EN`` pin is tied low.

``make scan-chains-selftest`` cuts the scan input of
``u_label_table.in_use[231]`` (chain 3) and moves the clock of
``u_moments.memory_write_data[16]`` (chain 0) to ``reg_clk``. Both changes
are made in memory. The script found 1,809 problems, all on chains 0 and 3
(a broken chain 3 with its 1,807 flops unreached, and two clocks on chain 0),
so the self test passed.

Test-mode rules
---------------

``make test-mode-check`` (``scripts/test_mode_check.py``) reads
``9_final.v`` and takes the cell functions from the kit's Liberty files. Each
asynchronous pin's cone is evaluated for every value of its inputs, with
``test_mode`` at 1. It took 3 s::

    clock gate test enables: 75 checked, 0 not from test_mode
    scan enables: 12736 checked, 0 not from scan_en
    asynchronous pins: 12736 checked, 43 reg_rst_n, 5528 rst_n, 7165 tied inactive, 0 not from a reset port
    clock pins: 12837 checked, 12738 from clk, 13 from constant 0 (SRAM test clock), 86 from reg_clk, 0 from elsewhere
    TEST MODE CHECK PASS

Each gate's ``SCE`` and each flop's ``SCE`` may pass only through buffers. A
reset pin passes the rule when in test mode it is exactly ``rst_n`` or
``reg_rst_n``, or tied inactive, and a flop that follows one reset port must
be clocked from that port's clock. Clock pins count flops, clock gates and
the SRAM clock pins. The 13 constant clocks are the SRAMs' ``*_BIST_CLK``
pins, and the rule accepts a constant only there. No clock pin is inverted.

``make test-mode-check-selftest`` damages a copy with one fault for each rule
and passed, each rule failing on exactly its own instance:

=============  ==========================================  ===============================================
Rule           Instance                                    Fault
=============  ==========================================  ===============================================
clock gates    ``u_label_table.u_map_gate.u_cell``         ``SCE`` on a tie-low net
clocks         ``u_label_table.u_equiv.a_read_data[0]``    ``CLK`` on the flop's own D net
resets         ``u_label_table.seeded[125]``               ``RESET_B`` on ``u_core_reset_sync.stage2``
scan enables   ``u_moments.out_record[5]``                 ``SCE`` on ``test_mode``
=============  ==========================================  ===============================================

Capture test
------------

``make capture-test`` (``scripts/capture_test.py``, bench
``scripts/capture_tb.v``) runs in Verilator on the same cell models as the
scan flush. It shifts a random state into all eight chains at 40 ns with
``scan_en`` and ``test_mode`` high, and then applies random functional inputs
with ``scan_en`` low. One capture pulse of 8.333 ns follows on both clock
pins, through the open clock gates, and the state is shifted out while the
next pattern goes in. The expected state does not come from the netlist under
test. The synthesized netlist ``1_synth.v`` runs in the same bench, with its
flops on a model that can be loaded. It gets the same state by register name
and the same inputs, and its state is read after one edge. The outputs just
before the edge are compared too. Both runs use the same SRAM models, which
return a word drawn from the instance and pattern and print their inputs at
the capture edge.

=======  ================  ====================  ==========  =======  ================
Pattern  Flops compared    Changed by capture    Mismatches  Outputs  SRAM port inputs
=======  ================  ====================  ==========  =======  ================
0        12,736            5,068                 0           same     13 same
1        12,736            4,883                 0           same     13 same
2        12,736            4,884                 0           same     13 same
3        12,736            3,602                 0           same     13 same
=======  ================  ====================  ==========  =======  ================

``CAPTURE TEST PASS`` in 389 s. Nearly all of it is the two Verilator builds
(203 s for the final netlist, 181 s for the reference), and the simulations
take 2 s. The check fails if fewer flops are compared than the reference
holds, or if a chain flop has no reference flop.

``make capture-test-selftest`` complements two gates in a copy, each of which
drives only one flop's D pin. The inverter ``u_labeler._409_`` became a
buffer in front of ``u_labeler.stage_labeled[1]``, and the NAND gate
``u_moments.u_moment2._136_`` became an AND gate in front of
``u_moments.u_moment2.read_data[20]``. Exactly those two flops failed in all
four patterns (8 mismatches) and nothing else did, so the self test passed
(387 s).

Not checked
-----------

* The simulation has no delays, so the 8.333 ns capture pulse shows only the
  order of events. No constraint covers capture: ``kdet_func.sdc`` holds
  ``test_mode`` and ``scan_en`` at 0, and ``kdet_shift.sdc`` holds both at 1
  with a 40 ns clock. The fall of ``scan_en`` before the capture edge is
  timed in neither mode.
* Verilator is two-state, so an unknown value in capture would not show.
  Icarus was not run for the capture test.
* The SRAMs are models that return a fixed word per pattern. The arrays, their
  reads and writes and the paths through them are not tested. The BIST ports
  are tied off, so the block has no memory test.
* Four random patterns test the capture mechanism and the next-state logic
  against synthesis. They do not give a fault coverage, and no ATPG was run.
* Both clocks pulse together in the capture cycle. A tester that pulses
  ``clk`` and ``reg_clk`` apart was not simulated.
* The checks ran only on ``build/ref-signoff1/``. ``build/kdet/`` was being
  rebuilt.
