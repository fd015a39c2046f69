KDET design review
==================

The architecture plan was reviewed before design work by reading it against
the statement of work, working concrete cases through it. Findings R1 to R12
come from that review. Findings R13 to R17 come from a second reading of the
plan and were settled in the specification. Each row gives the failing case,
its severity, the fix (or the reason for none) and the test or run that
covers it. Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Separate arms with roots 200, 5 and 2 are joined by one run, so 200
       loses to 5 and 5 to 2. A gap pass with one read and one write per label
       leaves 200 pointing at 5, and a descending comb needs about 381 cycles
       on two ports against a 268-cycle gap.
     - high
     - A flat root map in flops is rewritten on every merge, so the gap only
       writes final roots (at most 128 cycles).
     - bench ``test=merges`` (nested U, spiral, descending comb) and
       ``test=workload``
   * - R2
     - Label 20 at columns 0 to 5 and 30 at 7 to 12 in line y-1, one run 0 to
       12 in line y. Reads for columns 8 and 9 are in flight when pixel 6
       merges, and 30's record is folded twice.
     - high
     - The merge rewrite covers the window and every translation stage.
     - bench ``test=merges`` (this exact case, area and sums checked)
   * - R3
     - Isolated pixels at even columns in line y and odd columns in line y+1
       give 253 one-pixel merging runs, 759 accesses in 506 cycles on
       single-port memories.
     - high
     - A run accumulator stays open while runs share a root and writes back
       only when the root changes, with an eight-entry write-back queue.
     - bench ``test=merges`` and ``test=workload``
   * - R4
     - A V-shaped knot joins arms with first lines 1000 and 1004 (reused
       label). Adding sums taken from different first lines puts one arm four
       rows off.
     - high
     - Every fold rebases the y sums to a common first line (see R16).
     - bench ``test=merges`` (V shape with a reused label)
   * - R5
     - A tracheid shift of -2 reads an address already rewritten with the
       next line, and +5 wraps pixel 510 to address 3.
     - high
     - Delayed writes, a signed shift range of -8 to +8, and zero outside
       columns 0 to 511.
     - bench ``test=shift`` (both ends for RGB and tracheid)
   * - R6
     - At 0.55 mm² of cells and 52% the core is 1.94 mm², not the first
       1.9 x 1.2 mm, and one sketched row needs 2,155 um.
     - high
     - Outline computed from the macro area and the synthesized cell area,
       macros in four rows around two streets.
     - flow floorplan and the floorplan check in CI
   * - R7
     - A full-width dark region on a 5 m board needs about 198 bits before
       any second moment, and a dirty column makes a region that never closes.
     - medium
     - Height and area limits, truncation with a flag and a status count,
       fields sized from the limits.
     - bench ``test=limits``
   * - R8
     - ``rst_n`` in mid-line leaves old labels, pointers, sums and delay lines,
       and the next line joins a stale label.
     - medium
     - After reset the previous line is background, lines 0 and 1 are zero,
       records are written on allocation.
     - bench ``test=core_reset`` and ``test=resets``
   * - R9
     - 255 isolated seeds followed by an empty line close 255 blobs in one
       gap, 3,060 cycles at 12 a blob, and 256 isolated pixels need more labels
       than exist.
     - medium
     - Stated sustained closing rate, closed labels wait, label exhaustion is
       a defined overload.
     - bench ``test=closing`` and ``test=workload``
   * - R10
     - Counting supply pins, ``sg13g2_nand2_1`` has five pins, so the padding
       rule would cover 61 masters rather than 19.
     - medium
     - No change. Signal pins are counted, which keeps the rule's naming of
       flops and clock gates meaningful.
     - padding master list generated from Liberty in the flow
   * - R11
     - The 3% IR-drop limit read as shared with the chip.
     - medium
     - No change. The block is one level, so the whole 3% is its own.
     - sign-off IR check with the stated feed points (not run yet)
   * - R12
     - The stock track script lays Metal5 tracks at 0.48 um against the
       technology LEF's 0.42 um, so reserved tracks miss one grid.
     - low
     - Metal5 tracks at 0.42 um, every fourth reserved, straps of at most
       1.0 um between them.
     - flow floorplan and the floorplan check in CI
   * - R13
     - A knot 200 lines by 50 columns needs 223 bits in a record of plain
       sums, and with 192 bits the area limit would be about 512 pixels.
     - high
     - Positions are scaled (x >> 2, y in groups of four lines), darkness and
       tracheid sums use the top three bits, and the limits are 251 lines and
       16,382 pixels, all fields exact within them.
     - bench ``test=limits`` and ``test=random`` (records against the model)
   * - R14
     - A region truncated at column 120 frees its label while the previous
       line still holds it, and a new region at column 300 takes the same
       label, so the two share a record in the next line.
     - high
     - A truncated root closes at the gap and is retired. Its pixels read as
       background in the next line, and the label is freed only when its
       record has been read and no line holds it.
     - bench ``test=limits`` (truncated label reuse)
   * - R15
     - At a shift of -8 a write delayed by 8 meets the read of the same
       address in the same cycle, and an idle cycle puts the write first.
     - high
     - Writes are delayed by 10 steps, counted in accepted samples, and
       drain in the next line. An assertion checks that no line memory sees
       a read and a write of one address in one cycle.
     - bench ``test=shift`` with the assertion in the RTL
   * - R16
     - Merging an older region into a younger winner rebases by a negative
       difference, so y sums go negative and the height check starts late.
     - high
     - Rebase to the earlier first line, whichever label wins, keep that line
       in the record, and check the limits on the merged record.
     - bench ``test=merges`` (merge into a younger region)
   * - R17
     - ``rst_n`` alone after ``cfg_ack`` has risen drops ``cfg_ack`` while
       ``cfg_req`` is high and replays the write on the defaults.
     - medium
     - The ``reg_clk`` side drops its internal request once acknowledged and
       holds ``cfg_ack`` until ``cfg_req`` falls. Single-domain resets and
       their minimum lengths are specified.
     - bench ``test=resets``
