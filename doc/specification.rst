KDET knot detector specification
================================

KDET finds knots in one wide face of a board. Three sensor streams describe
the same board line: colour (RGB), tracheid scatter and laser profile height.
The block aligns them, fuses them into a defect score per pixel, grows defect
regions with single-pass connected-component labeling, keeps moments for each
region and classifies every region that closes as a sound, dead or encased
knot. It is one flat hardened block named ``kdet`` in IHP SG13G2, closed at
120 MHz at the slow corner (1.08 V, 125 C).

A board line has 512 pixels. Boards run at up to 900 m/min and are sampled
every 0.1 mm, so a face delivers 150,000 lines per second, one line every 800
core cycles. The block is specified for one line every 780 cycles, which keeps
20 cycles in hand. A line is 512 pixel cycles followed by a gap of at least 268
cycles, and the gap is where the label table is resolved.

The ports and registers are specified in the interface document (KDET
interface), which this document does not repeat. The reference model in
``model/kdet_model.py`` follows this document bit for bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Figure
   * - ``clk``
     - core clock, west edge
     - 8.333 ns, setup uncertainty 250 ps, hold 50 ps, insertion delay at most 2.7 ns
   * - ``reg_clk``
     - register port clock, north edge, asynchronous to ``clk``
     - 40 ns
   * - ``rst_n``
     - core reset, active low
     - asserted asynchronously, released through ``kdet_reset_sync`` on ``clk``
   * - ``reg_rst_n``
     - register port reset, active low
     - the same scheme on ``reg_clk``
   * - ``func``
     - functional mode
     - ``test_mode`` = 0, ``scan_en`` = 0, both clocks at their own periods
   * - ``shift``
     - scan shift mode
     - ``test_mode`` = 1, ``scan_en`` = 1, both clock pins carry the 40 ns shift clock

The register file lives in the core domain, so settings reach the datapath
without a crossing. The only crossings are the register port handshake
(request and acknowledge, each through ``kdet_sync``) and the address, write
data and read data that the handshake holds stable while they are sampled.
Datapath settings are written to shadow registers and copied to the active
registers at the next start of a profile line, so a write during a line never
changes that line.

Reset of the core domain alone
    Every core flop with a reset clears at once. The port registers drop
    ``map_valid`` and ``rpt_valid``, sensor samples are ignored, and the report
    queue is emptied, so reports not yet taken are lost. Settings return to
    their defaults and status and counters clear. After release the previous
    line is taken as background and the line delays as empty: the first two
    profile lines after release (lines 0 and 1) give ``map_data`` = 0 for every
    pixel and are not labeled. A register transfer whose request is pending in
    the core is performed after release, on the default settings. A transfer
    that the core has already acknowledged is not repeated, because the
    ``reg_clk`` side drops its internal request as soon as the acknowledge
    arrives and holds ``cfg_ack`` itself until ``cfg_req`` falls.

Reset of the register port alone
    The ``reg_clk`` side returns to idle with ``cfg_ack`` low and its internal
    request low. The core keeps all settings and traffic. An access that the
    core has already started is completed in the core (a write then takes
    effect), and its acknowledge is ignored. A new transfer starts only when
    the core's acknowledge, seen through the synchronizer, is low. A write cut
    by ``reg_rst_n`` therefore leaves the register with either its old or its
    new value.

Minimum reset lengths
    ``rst_n`` must be low for at least 4 ``clk`` cycles and ``reg_rst_n`` for
    at least 4 ``reg_clk`` cycles, with the clocks running. Both resets assert
    the flops of their domain asynchronously, except the register file's
    access state, which ``rst_n`` clears at the second ``clk`` edge. The
    length therefore only has to cover the two-stage release synchronizer and
    the synchronizer that carries the cleared request or acknowledge into the
    other domain. Both may be asserted together, in any order.

Sensor samples are accepted from the fourth ``clk`` cycle after ``rst_n``
rises. Streams must stay idle for the first 8 cycles after release, and a
stream's first sample after reset must carry ``sol``. A map word is lost if
``rst_n`` is low in any cycle between its profile sample and its output, and
reports not taken before a core reset are lost.

While a domain is in reset its ports accept nothing: sensor samples and
``rpt_ready`` are ignored during ``rst_n``, and ``cfg_req`` is ignored during
``reg_rst_n``. A transfer started during ``rst_n`` waits for the core.

Sensor streams and alignment
----------------------------

The three streams are valid-only, with a start-of-line marker (``sol``) on
the first sample of each line. One line encoder triggers them, so in one line
period the RGB stream carries board line y+2, the tracheid stream line y+1
and the profile stream line y. Each stream counts its own column: ``sol``
gives column 0 and every further sample adds one.

The profile stream sets the pace. Every profile sample of columns 0 to 511 is
one aligned step and becomes one fused pixel. A profile sample without a
preceding ``sol`` since reset, or beyond column 511, is dropped and sets the
profile protocol status.

The RGB and tracheid samples of a column must arrive no later than the profile
sample of that column (the same cycle is allowed) and at most 8 samples ahead
of it. Each of the two streams enters a skew queue of its own, and the
profile sample takes its column from the head of each queue. In each cycle
the queue first takes the sample of that cycle and then serves the profile
sample of that cycle, if any. The rules, applied to each secondary stream on
its own, are these.

.. list-table::
   :header-rows: 1

   * - Queue state when a profile sample of column x is served
     - Outcome for that pixel
     - Queue action
   * - head holds column x
     - the head's data is used
     - head removed
   * - head holds column 0 and x is not 0
     - channel reads zero, skew status
     - none (the head belongs to the next line)
   * - empty
     - channel reads zero, skew status
     - none
   * - head holds another column
     - channel reads zero, skew status
     - queue flushed, the stream is ignored until its next ``sol``

A queue that holds more than 8 entries at the end of a cycle has overflowed.
It is flushed, the stream is ignored until its next ``sol`` and the skew
status is set. An ignored stream still counts its columns, so a sample beyond
column 511 sets its protocol status. A secondary sample beyond column 511, or without a ``sol``
since reset, is dropped and sets that stream's protocol status. After reset
every stream waits for its first ``sol``. Channel zero means that all of that
stream's data bits enter registration as 0.

A short profile line simply gives fewer pixels. The columns that it does not
reach are background for labeling, and the line memories keep older data at
those addresses. Because valid may drop for any time within a line, the
labeler learns that a short line has ended only at the next profile ``sol``.
Its gap work runs then, so the line that follows a short line is not labeled
and counts as an overrun. A line ends for the overrun rule with its last
accepted profile sample, and a ``sol`` sample dropped by a queue overflow in
its own cycle does not start a secondary line. The model holds line memories at zero after reset, so a short
profile line within the first three lines after reset gives pixels that the
testbench does not check.

Registration
------------

Registration turns the aligned steps into pixels whose three channels describe
the same board line and column. RGB passes through two cascaded line memories
(``u_rgb_line0``, ``u_rgb_line1``) and tracheid through one
(``u_trc_line``). The profile height is used as it arrives.

At the step of column x, ``u_rgb_line0`` is read at address x and then
written at x with the new RGB sample. Its read data (the RGB sample of the
previous period) goes into ``u_rgb_line1``. The new tracheid sample goes into
``u_trc_line``. Both of these writes are delayed by W = 10 steps, so the
write of column x happens at the step of column x+10, and writes still pending
at the end of a line are made during the first ten steps of the next line.
Delays count steps (accepted profile samples), never cycles, so idle cycles
within or between lines change nothing.

The column shift is a signed read offset. At the step of column x,
``u_rgb_line1`` is read at x + s_rgb and ``u_trc_line`` at x + s_trc. A read
address outside 0 to 511 returns zero without a memory access. The shifts
range from -8 to +8 (register SHIFT). A delay of W = 10 is the largest
negative shift plus two, so in lines of full length a read of a delayed
memory never meets a write of the same address, and the read always finds the
older line. Each step reads before its own writes. After a line shorter than
about 20 samples the writes still pending from it can meet a read of the next
line: a read of the address that the previous step is writing then takes that
step's data from a bypass instead of the memory. The RTL asserts that no line
memory sees a read and a write of one address in the same cycle.

Gains are 8-bit unsigned numbers with six fractional bits (0x40 is 1.0). Each
channel value after its gain is ``min(255, (value * gain) >> 6)``. RGB has a
gain per colour and tracheid a gain for elongation and for grain angle.

Fusion and the defect map
-------------------------

Fusion forms three deviations per pixel from the registered channels R, G, B
(after gain), E and A (tracheid elongation and angle after gain) and H (the
16-bit profile height).

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - darkness D
     - ``255 - ((R + 2*G + B) >> 2)``
   * - tracheid deviation T
     - ``min(255, |E - ref_e| + |A - ref_a|)``
   * - profile deviation P
     - ``min(255, |H - ref_h| >> hshift)``
   * - score
     - ``min(4095, (wd*D + wt*T + wp*P) >> 4)``
   * - grow
     - ``score >= grow_thr``
   * - seed
     - ``grow`` and ``score >= seed_thr``

The weights wd, wt and wp are 8-bit unsigned, the thresholds 12-bit. The
defect map carries one word per pixel, in column order, with ``map_sol`` on
column 0: ``map_data`` = {seed, grow, 2'b00, score[11:0]}. Lines 0 and 1
after a core reset give ``map_data`` = 0.

The map latency is exactly 10 cycles: the word for a profile sample taken in
cycle c is at the map port in cycle c+10. A word is lost if ``rst_n`` falls
before it leaves. The pipeline is port register, skew
queue, read address, macro read with its capture flop, gains, three fusion
stages and the output register.

Labeling
--------

A pixel is foreground when its grow flag is set. Foreground pixels that touch
(8-connectivity, within a line and between consecutive lines) form one region.
A region is reported only if one of its pixels is a seed, truncated regions
included. The labeler takes
one pixel per cycle and keeps one label per pixel for the previous line in
``u_prev_line``. Label 0 means background, so 255 labels are usable.

Label of a pixel
    For pixel x the window holds the left neighbour L (x-1 in this line) and
    the previous-line neighbours P0, P1 and P2 (columns x-1, x and x+1), each
    already translated to its current root. A foreground pixel takes the
    smallest root among its foreground neighbours. With none, it gets a new
    label, the lowest free one. When L or P0 is foreground, P1 is background
    and P2 is foreground with another root, the pixel joins two roots. This is
    the only case of a merge, so there is at most one merge per pixel. Two
    foreground neighbours among L, P0 and P1 always have the same root,
    because they touch each other. A pixel that finds no free label is stored
    as background.

Merge
    The smaller label wins. In the same cycle every root map entry equal to
    the loser, every label in the window and every translation stage between
    the table read and the window are rewritten to the winner. The loser is
    marked as having lost a merge, and the mark stays until the label is
    freed.

Translation
    A previous-line label is translated in two steps. ``u_equiv`` gives its
    root as of the start of the line (one read per pixel), and the root map,
    255 entries of 8 bits in flops, gives that root's current root. The root
    map is the identity at the start of each line.

Allocation
    A new label is written into ``u_equiv`` as its own root and its moment
    record is written, not added. A pixel that needs a new label when none is
    free is treated as background, and the label exhausted status is set.

Gap work
    After the last pixel of a line the label table pass writes, for every
    label that lost a merge in the line, its final root from the root map into
    ``u_equiv``, two labels per cycle on the two ports, at most 128 cycles. It
    then resets the root map, closes every root that was in use and not
    touched in the line, retires every root that reached a limit in the line,
    and frees labels. This work uses flag vectors in flops (in use, touched,
    seeded, closed, read, retired, lost a merge, held by the line) and needs
    no table access. The whole gap work, with the last moment write-backs,
    ends within 200 cycles of the last pixel.

Freeing
    A closed root that was not retired is freed as soon as the classifier
    has read its record. At the end of each gap a label is freed if the new
    previous line holds none of its pixels and it is either a merge loser,
    an unseeded closed root, or a retired root whose record the classifier
    has read. Which labels are free near exhaustion therefore depends on
    when records are read.

Retired labels
    A root that reaches a limit (see Blob records) is closed in that line's
    gap with the truncated flag. Its label is retired: in the next line its
    pixels in the previous line translate as background, so the rest of the
    region continues as a new region with a new label. The label is freed
    only when its record has been read and no line holds it any more.

Overrun
    A line is labeled only if at least 268 cycles without an accepted
    profile sample lie between the last profile sample of the previous line
    and its first one (the samples are 269 or more cycles apart). The rule
    applies from line 1 on.
    Otherwise the whole line is background for the labeler (the defect map is
    still produced), the overrun status is set and the overrun counter counts
    it. Every open region then closes in that line's gap.

After a core reset the previous line is background, the root map is the
identity and every flag is clear. Lines 0 and 1 are background, so labeling
starts with line 2.

Blob records and limits
-----------------------

Each label owns a 192-bit moment record, split over ``u_moment0`` to
``u_moment2`` at the label's address. Positions are scaled so that every field
of a region within the limits is exact: u = x >> 2 (0 to 127) and
v = floor(y / 4) - floor(f / 4), where y is the line index since reset and f
the region's first line. Line indices are counted from 0 at the first profile
line after a core reset and wrap at 65,536.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - A
     - 14
     - area in pixels, saturating at 16,383
   * - Su
     - 21
     - sum of u
   * - Suu
     - 26
     - sum of floor(u*u / 4)
   * - Sv
     - 20
     - sum of v
   * - Svv
     - 26
     - sum of v*v
   * - Suv
     - 27
     - sum of u*v
   * - Sd
     - 17
     - sum of D >> 5
   * - St
     - 17
     - sum of T >> 5
   * - xmin, xmax
     - 8 + 8
     - smallest and largest x >> 1
   * - first
     - 8
     - first line f, modulo 256

A region is limited to a height of 251 lines and an area of 16,382 pixels.
With v at most 63 and u at most 127, each sum then fits its field, for
example Suv is at most 16,382 x 127 x 63, under 2^27. At the end of each line
every touched root is checked. A root whose height (y - f + 1) has reached
252 or whose area has reached 16,383 is truncated, closed in that gap and
retired. Its report carries class 3 and the limit bits, its area as
min(16,383, A), its bounds, its height y - f + 1 and its closing line y, also
when a merge within the line passed the limit.

When two roots merge, the loser's record is folded into the winner's with its
y sums rebased to the earlier of the two first lines, whichever label wins,
and the merged record keeps that earlier first line. Records with the same
first line are added without rebasing. For a record whose first
line is d groups of four lines later (d = floor(f_late/4) - floor(f_early/4)):
Sv += d*A, Svv += 2*d*Sv + d*d*A and Suv += d*Su, all taken from the late
record before the add. The first lines of two live roots differ by at most 251,
so the 8-bit first field together with the current line index is
unambiguous.

The moments unit keeps a run accumulator open while consecutive foreground
pixels of a line belong to one root. A merge folds the loser's record into
the accumulator with one read. The accumulator is written back with one
read-modify-write when the root changes or the line ends. A line therefore
costs at most one access per merge plus two per change of root. The worst
line is the alternating-column pattern of review finding R3 (253 merges, 506
accesses in 512 cycles plus the gap). The write-back queue holds eight
operations. Record reads for the classifier go ahead of it while fewer than
six wait (see Classification), and the two entries above that take the
bursts of such a line. An operation whose record is still on its way to the
memory takes that write-back's sum from one of four registers instead of
reading it. A write-back waits while four others are in the first five stages
of the write pipeline, which keeps every such sum within the four registers,
so the queue waits for a record in flight only in the cycle in which it is
written. The write-back of a new region that touched no other label in its
line is not counted, because no later operation of the line can name it.

Classification
--------------

A root closes when it was in use and not touched in a line. Seeded roots are
classified, unseeded ones are freed without a report. Closed labels wait in
the closed vector until their record is read for the classifier. The records
are read in batches. Once a batch has been read, the next one is loaded with
every closed label waiting, and within a batch the lowest label is read
first. A record is therefore read within two batches of its closing, after
at most 508 other records, and at the sustained rate the records closed in
one gap are read before those closed in a later gap.

The classifier works on the record fields as integers. First the central
moments, each exact:

* Mxx = 4*A*Suu - Su*Su
* Myy = A*Svv - Sv*Sv
* Mxy = A*Suv - Su*Sv

Then, with D2 = Mxx - Myy, M2 = 2*Mxy and T2 = Mxx + Myy, and the settings of
register CLASS0 and CLASS1:

.. list-table::
   :header-rows: 1

   * - Flag
     - Condition
   * - elongated
     - ``256*(D2*D2 + M2*M2) > elong * T2*T2``
   * - fill_ok
     - ``256*A >= fill_thr * (xmax - xmin + 1) * height``
   * - dark
     - ``32*Sd >= thr_dark * A``
   * - black
     - ``32*Sd >= thr_black * A``
   * - fiber
     - ``32*St >= thr_fiber * A``

The class is encased (2) when black, not elongated and fill_ok; otherwise
dead (1) when dark and not fiber; otherwise sound (0). A truncated region is
class 3 with all five flags 0.

The lanes are 16 x 16 unsigned multipliers (``kdet_mul_lane``, three register
stages). The plan budgets 48 lane operations per blob. The schedule needs 45:
16 for the three moments (A*Suu 2, Su*Su 3 by symmetry, A*Svv 2, Sv*Sv 3,
A*Suv 2, Su*Sv 4), 18 for the three squares of D2, M2 and T2 (three 16-bit
limbs each, 6 products per square), 6 for elong * T2*T2, 2 for fill (width
times height fits one limb) and 3 for the tone products. Each lane takes a
whole blob and runs a fixed 48-cycle schedule, so with ``MUL_LANES`` lanes the
initiation interval is 48 / ``MUL_LANES`` cycles, 12 at 4 lanes and 24 at 2,
and up to ``MUL_LANES`` blobs may be taken back to back. The
classifier alone sustains 780 / (48 / ``MUL_LANES``) blobs per line, 65 at 4
lanes and 32 at 2. A label stays in use for about three lines around its
closing (allocated, closed in the gap after its last line, and freed as soon
as its record has been read), so the labels
alone sustain at most 85 closings per line, which is below the classifier's
rate at 6 lanes and leaves no margin at 5. A record read takes the
single-port moment memories ahead of the write-back queue while fewer than
six operations wait in it, so a line of one-pixel runs of different roots,
which keeps the memories busy for hundreds of cycles, still feeds the lanes.
Once six operations wait the reads lag, and 15% of the line period is kept
for them. The sustained closing rate is therefore the smaller of 85 and
663 / (48 / ``MUL_LANES``) blobs per line, which is 27 at 2 lanes and 55
at 4. A burst beyond it waits in the closed vector while labels last.

Blob reports
------------

Each classified or truncated region gives one 64-bit report. The report queue
holds 8 reports and the port follows valid/ready, so the receiver may hold
reports off for any time. ``rpt_ready`` is the one input that reaches logic
before a flop. It feeds the load enables of the output registers directly,
because a valid/ready port with a registered ready would either repeat a
report or need a ready latency, and its 4.2 ns budget leaves room for that one
gate level. A lane takes a blob only when a place for its report is reserved
in the queue, so while all places are taken closed labels wait. The report
stall status is set when a closed record waits while the queue holds 8
reports.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - class (0 sound, 1 dead, 2 encased, 3 truncated, not classified)
   * - 61
     - elongated
   * - 60
     - dark
   * - 59
     - black
   * - 58
     - fiber
   * - 57
     - fill_ok
   * - 56
     - height limit reached
   * - 55
     - area limit reached
   * - 54
     - closed by an overrun line
   * - 53:38
     - closing line index (the first line without a pixel of the region, or
       the line in which it reached a limit)
   * - 37:24
     - area A
   * - 23:16
     - xmin (x >> 1)
   * - 15:8
     - xmax (x >> 1)
   * - 7:0
     - height in lines

The order of reports is free. Each report carries its closing line, so the
testbench compares the reports of each closing line as a set. Closed records
are presented to the classifier within 200 cycles of the last pixel of the
line, and at the sustained rate with ``rpt_ready`` high every record closed
in a gap has been read by the end of the next gap, so its label is free from
then on. The reference model assumes this. Reports themselves may leave later.

Overloads
---------

.. list-table::
   :header-rows: 1

   * - Event
     - Outputs
     - Status bit, counter
   * - fewer than 268 idle cycles before a line starts
     - map as usual, the line is background for labeling, open regions close
     - overrun, OVERRUN_COUNT
   * - no free label
     - the pixel is background for labeling (its map word is unchanged)
     - label_exhausted
   * - a region reaches a limit
     - truncated report (class 3)
     - truncated, TRUNC_COUNT
   * - report queue full
     - classifier stops, labels wait
     - report_stall
   * - secondary sample out of order, missing or too early
     - channel reads zero for that pixel, queue rules above
     - rgb_skew or trc_skew, ERROR_COUNT
   * - sample without ``sol`` or beyond column 511
     - sample dropped
     - rgb, trc or prf protocol, ERROR_COUNT

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Kit macro
     - Size (um)
     - Use
   * - ``u_rgb_line0``, ``u_rgb_line1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - RGB two-line delay (24 of 32 bits)
   * - ``u_trc_line``
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 402.61 x 219.77
     - tracheid one-line delay
   * - ``u_prev_line``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - previous line's labels (8 of 32 bits)
   * - ``u_equiv``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - label equivalence table
   * - ``u_moment0`` to ``u_moment2``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - moment records

The macros total 0.877 mm². Their clock-to-output at the slow corner is up to
6.56 ns, so every read port is captured by a flop at the macro with no logic
in between (``kdet_sram_2p``, ``kdet_sram_1p``). BIST inputs are tied
inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.

Size
----

``MUL_LANES`` is the sizing parameter. The first synthesis of the whole
design (``make synth``, counted per unit without the buffers that ABC
inserts) gave 87,072 cells at 4 lanes and 74,183 at 2, so ``MUL_LANES`` is 2,
the value nearest the planned 32,000. The per-unit counts are recorded in the
run records. The planned size does not hold, and the specification corrects
it to about 74,000 cells for three reasons.

* The label table takes about 33,000 cells rather than 9,000. The root map
  with its rewrite on every merge is about 11,500 of them (2,040 flops, 255
  compare-and-rewrite circuits and the shared pair lookup). The flag vectors
  with their update logic and the two 256-entry priority encoders (lowest
  free label, lowest closed label) make up most of the rest.
* The moments unit takes about 16,600 cells rather than 6,000, because a
  192-bit record is held at each stage of the read-modify-write pipeline and
  the rebasing stage has its own multipliers.
* A multiplier lane with its schedule and accumulators takes about 5,200
  cells rather than 4,500.

Later timing changes in the label table brought the count to 75,402 at 2
lanes. The locked planned size of 64,000 cells is twice the statement of
work's estimate of 32,000. The measured count lies within the 1.5 times that
the size check allows of the locked figure.

Floorplan
---------

Utilization is the standard-cell area of the netlist that enters placement
over the core area less the macros' footprints, and it starts at 52%. The
core area is therefore the macro area plus the cell area divided by 0.52.
At RTL freeze, at 2 lanes, the cell area after scan replacement was
1.376 mm², so the core is 0.8775 + 1.376 / 0.52 = 3.528 mm², or
2374.56 x 1485.54 um on the site and row grids. The outline was fixed there
and no longer follows the netlist. The die is 1.6:1, east-west, within the
grid rounding: 2401.44 x 1500.66 um (3,603,745 um², 1.6003:1), with core
margins of 13.44 um (28 sites) on the west and east and 7.56 um (two rows,
18 Metal5 tracks) on the south and north.

The macros stand in four rows round two streets that run west to east, as
the plan arranges them. The RGB line memories are in the top row (R0, pins
facing down into street A). The tracheid, previous-line and equivalence
memories are back to back with ``u_moment2`` in the middle (MX facing up into
street A, R0 facing down into street B), and ``u_moment0`` and ``u_moment1``
are in the bottom row (MX, facing up into street B). Street A holds input,
registration, fusion and the labeler, and street B the moments unit, the
classifier and the report output. Each street's height follows from the
cell area of its units at the target density. Every macro has a keep-out of
20 um in front of its pin edge (one Metal3 track for each quarter of its
active pins, at least 20 um) and 10 um on the other sides. The east ends of
the macro rows are open for the classifier and for routes between the
streets.

Pins are placed by edge: sensor inputs, ``clk`` and ``rst_n`` on the west,
defect map and reports on the east, the register port with ``reg_clk`` and
``reg_rst_n`` on the north and the test ports on the south.

Manufacturability rules and power
---------------------------------

Padding
    Every flop, latch, clock gate and cell with five or more signal pins gets
    one site (0.48 um) of placement padding on each side. Signal pins are
    counted and supply pins are not, because with supply pins every flop and
    clock gate would already have five and the rule's naming of them would
    be empty (review finding R10). The flow generates the master list from
    the slow Liberty file by this rule. It holds 23 masters.

Reserved Metal5 tracks
    The flow lays Metal5 tracks at the technology LEF's pitch of 0.42 um.
    Counting them from the bottom core edge (index 0 on a row boundary), the
    tracks with index 4n+2 are reserved. Over the whole die that makes 893
    tracks at y = 1.68 + 1.68 n um in die coordinates (the core edge lies at
    y = 7.56 um), each blocked for routing from the west edge to the east
    edge. Every ninth period of 1.68 um meets a row boundary.

Power grid
    Metal1 rails, Metal4 stripes under each TopMetal1 strap, narrow Metal5
    straps (1.0 um, centred on track index 4n, so never on a reserved track)
    and TopMetal1 straps of 4.0 um at a pitch of 75.6 um, which carry the
    current. Rails join the TopMetal1 straps through the Metal4 stripes and
    Metal5 straps, never by a direct stack, because one rail in four lies
    under a reserved track. Each SRAM has a macro grid of Metal5 straps over
    its Metal4 supply pins. The block's supply pins are its TopMetal1 straps.

IR drop
    The block is one level, so the whole 3% is its own. It is fed where the
    chip's TopMetal2 straps cross the block's TopMetal1 straps. The chip's
    TopMetal2 straps run east-west at a pitch of 151.2 um, so each TopMetal1
    strap has a feed point every 151.2 um.

Clock routing
    Clock nets above the leaf level carry a non-default rule of double
    spacing and route on Metal4 and Metal5 only. The one exception is pin
    access: the via stack from a buffer's Metal1 pin up to Metal4 and the
    short stubs on Metal2 and Metal3 that its access points need, counted as
    the segments that lie within the pin's shape grown by 1.0 um (two
    routing pitches). Every other segment of a trunk net off Metal4 and
    Metal5 is a violation. The rule's spacing also holds against a
    default-width wire on a reserved Metal5 track, so on Metal5 a trunk
    uses only the tracks 4n, two tracks from the nearest reserved one. The
    ``reg_clk`` pin is on Metal4 at the north edge. The ``clk`` pin is on
    Metal3 at the west edge with its root buffer placed at the pin, so the
    port net is a short stub and the trunk starts at the buffer's output.

Test
----

Full scan with eight chains: chains 0 to 6 on ``clk``, balanced within one flop,
and chain 7 on ``reg_clk``. Chains are stitched by location
after global placement, and each synchronizer's first stage is followed in
its chain by its own second stage, so no chain ends on a first stage. Clock
gates use ``sg13g2_slgcp_1`` with the test enable driven by ``test_mode``,
and ``test_mode`` also drives the reset synchronizers' bypass.

The scan inputs and outputs of chains 0 to 6 have 2 ns each way against
``clk``, and those of chain 7 have 10 ns against ``reg_clk``, in both modes.
In scan shift the functional ports keep their functional budgets.
