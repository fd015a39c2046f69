Mutant survivors, second round
==============================

The mutant draw (``signoff run signoff/kdet.toml --only
lock,design,bench,mutants``) left seven survivors after the first round of
new stimulus (``2026-12-23-mutants.rst``). Four of them are now caught by new
parts of the ``closing`` case and the ``registers`` run. One is shown to change
no output, by a formal proof on the registration unit and a short argument for
the units behind it, but sign-off still counts it, because its own proof ran
out of time. Two stay, because they change only timing that the interface
leaves free or a case that no port check can pin down. The RTL and the draw
are unchanged.

=====================  ======================  ======================  =====
Draw                   Before (run1)           After (run2)            Bar
=====================  ======================  ======================  =====
all modules            26 of 30 (86.7%)        29 of 30 (96.7%)        26
control logic          17 of 20 (85%)          18 of 20 (90%)          14
twelve bench runs      10.40 s                 10.94 s                 40 s
=====================  ======================  ======================  =====

Both runs used ``-j 4`` with the folders ``build/mutants-work/run1`` and
``run2``. The run time is sign-off's ``rtl_simulation_s``, the sum over the
twelve runs. ``closing`` went from 0.49 s to 0.62 s.

The numbers below are those of ``mutants/mutants.csv``.

Caught now
----------

**20, a_lower stuck at 1 in the labeler.** The larger label wins every merge.
This matters when the left side of the window (L or P0) holds the larger
label. The smaller label on the right then wins, and the loser already has
pixels in the merge line, so it stays held for one more line. Under the
mutant the left label wins, and the loser on the right has no pixel in the
line, so it is freed at that gap. One more label is free for the next line.
``closing`` now ends with this case in lines 63 to 67. Label 1 starts at
column 508, 254 stripes take labels 2 to 255, and in line 65 the stripe of
label 255 reaches label 1 through column 507, right after a pixel of its
own. A seed at column 510 in line 66 finds no label and only its pixel in
line 67 is reported. Under the mutant it takes label 1::

    ERROR cycle 54121: unexpected report 7a00110002ffff02 (class 1 flags 11101 limits 00 overrun 0 line 68 area 2 x 255..255 height 2)
    cycle 76647: missing report 7a00110001ffff01 (class 1 flags 11101 limits 00 overrun 0 line 68 area 1 x 255..255 height 1)

**21, a square step of lane 1.** In lane 1's decode of ``next_e_enable``,
the comparison with ``PHASE_SQUARE_D + 1`` (24) has bit 1 inverted (26). The
product 2 x sq0 x sq1 of the D2 square is therefore never added, where sq0
and sq1 are the two lower limbs of ``16 * |D2|``. The seven bars did not catch
it, although the lanes take them in turn. A copy of the classifier that
printed each hand-over (build folder only) showed lane 1 taking the bars at
x = 320, 380 and 440, whose elongation margin is larger than the dropped term.
The two bars that would flip (410 and 470) went to lane 0. Five 15 x 8 blocks
(x = 130 + 32k, lines 52 to 59) now close with the bars. Each has a margin of
0.90e9 against a dropped term of 7.48e9, which ``tests/gen_cases.py`` checks
for every block. Under the mutant the three blocks in lane 1 come out encased
(class 2) instead of dead and elongated (class 1).

**15, load_threshold left out of settings_busy, and 105, settings_access
stuck at 0.** A start of line spends one cycle in each of seven stages, from
the port register to the threshold load, so profile lines of exactly seven
samples in consecutive cycles keep ``settings_busy`` high in every cycle. A
settings write then waits until the lines stop. Without ``load_threshold`` the
seventh cycle is free and the write lands while the lines run. With
``settings_access`` at 0 it is never held. The earlier reason (only
``cfg_ack`` a cycle earlier) was true only for lines far apart. The
``registers`` run now ends with such lines, with weights 0x100000, so the score
is the profile deviation alone and every map word is checked. A THRESHOLDS
write requested during the lines must not be acknowledged while they run, the
lines must keep the old thresholds, and 20 lines after them must take the new
ones. Both mutants fail on the map words and on the acknowledge::

    ERROR cycle 155110: map_data c0a8, expected 40a8 (input cycle 155100, sol 1)
    ERROR cycle 155115: THRESHOLDS write acknowledged while lines of seven samples ran

Note that this hold-off is the register file's own rule, stated in its header
and already assumed by the bench for one-sample lines. The interface document
only says that a write applies from the next profile ``sol`` and that the
acknowledge may take longer. A design that lets the write land between two
such lines would also meet the interface, so this part checks the design's
rule and not the interface.

Shown to change no output
-------------------------

**108, rgb1_read_enable stuck at 1.** The mutant turns on port A of
``u_rgb_line1`` in every cycle after reset. That signal has no other load
apart from an RTL assertion, which mutants leave out. Port A never writes, so
both designs keep the same memory contents. The extra reads change only the
macro's output and the read capture flops of ``u_rgb_line1``, whose one
reader is ``rgb_read`` in the capture stage.

The formal part (written by ``tests/proofs/mutant108.py``, sby with ``abc
pdr`` and ``multiclock on`` for the latch clock gates) joins
``kdet_registration`` to a second copy of the ``kdet_sram_2p`` wrapper that is
driven as the mutant drives it, with the same address and write port and the
mutant's enable. In the proof, each macro's read returns a free value that is
shared by both copies. This is sound, because both memories see the same
writes and the same address. Starting from all zeros, with ``rst_n``,
``test_mode`` and every input free, it proves two things. The mutant reads
wherever the original does. In every step with ``c_valid``, ``c_rgb_inside``
and not ``c_forward_rgb``, both captured words are equal (bits 23:0). The
result is PASS (``make proof-mutant108``, 1.3 s). A damaged copy of the
proof, whose wrapper reads only where the original does not, fails at step 5
(``make proof-mutant108-selftest``, 1.4 s)::

    SBY  5:23:26 [proof_prove] summary: engine_0 (abc pdr) returned PASS
    SBY  5:23:27 [proof_damaged] summary:   failed assertion proof_top._witness_.check_assert_top_sv_97_129 at top.sv:97.9-97.102 step 5

The second wrapper copies the wiring of ``u_rgb_line1`` by hand, so the
generator stops when that instance, the enable line or the ``rgb_read``
select differ from what it copies. The self-test also runs it on a copy of
the unit whose ``u_rgb_line1`` reads at another address, and expects it to
stop.

The rest is read from the RTL. In steps without ``c_valid`` the words can
differ and reach ``reg_red``, ``reg_green`` and ``reg_blue`` with
``reg_valid`` low. Fusion carries them with their valid bit. ``map_data``,
``pix_grow`` and ``pix_seed`` are zero unless ``f3_valid`` is set.
``pix_dark`` is not masked, but the labeler passes it with its stage valid
to ``dec_dark``, and the moments unit adds ``pixel_dark`` only on
``run_starts`` or ``run_continues``, which both need ``pixel_valid``.

A direct miter of two whole registration copies was tried first. When it
was stopped after about 30 minutes, PDR had proved 19 of its 39 assertions.
None of the five gained data outputs was among them, because they sit behind
the 8 x 8 gain multipliers. Sign-off's own proof of this mutant
(``proofs/proof108.log``) is empty after its 20 s limit, so the draw still
counts it as a survivor.

Still surviving
---------------

**110, close_valid dropped after one cycle of an offer.** Under the mutant
``close_valid`` falls after one cycle of an offer, whether or not
``close_ready`` is high. When the moments unit is busy in that cycle (a
staged record waiting for a lane), the table goes back to scanning and
offers the label again about five cycles later. This is not equivalent. A
copy of the bench that prints every report taken, built on run1's mutant
netlist, gave the same reports for each closing line with and without the
mutant. Some reports were taken in other cycles or in another order.

============  =======  ==============================
Case          Reports  Taken in another cycle (110)
============  =======  ==============================
workload      2682     780, most 5 cycles later
closing       1240     39
backpressure  918      101
merges        13       0
limits        31       0
random_a      21       0
============  =======  ==============================

The interface leaves the order and timing of reports free, and the model
accepts record reads as late as 200 cycles after the line plus one blob per 24
cycles. Every case passes with this mutant. A check that could see it would
have to pin the cycle of each report, which the specification does not give,
so none was added.

**29, taken_hit[159] stuck at 0.** This matters only when the classifier
takes the record of label 159 in the finishing cycle of a gap. A closed
label that was not retired is then freed one cycle later by the read path,
before any pixel of the next line. A retired label 159 is freed one gap
later. The ports show this only if the next line needs a new label and no
other label is free. The model rejects such a case, because the allocation
depends on when the record is read, and the bench does not see the cycle of
the read. The report streams of the six cases above are identical with and
without this mutant. No case was built for it, and no simulation showed
that the design can reach it.

Files and checks
----------------

``tests/gen_cases.py`` (``closing``: 72 lines, the blocks, the exhaustion
merge, and checks of its labels and of each block's margin),
``tests/cases/closing.*`` and ``tests/cases/README.rst`` (rewritten by
``python3 tests/gen_cases.py``, with every other case unchanged), and
``tb/kdet_tb.sv`` (checked map words for short-line bursts and the new part of
``registers``). ``python3 model/kdet_model.py closing`` passes, the model is
unchanged and its tests pass (``python3 -m unittest tests/test_model.py``, 7
tests). Each new check was first run against its own mutant on run1's mutant
netlist, rebuilt with the new bench, and failed there. The unmutated netlist
passed. On the final files the twelve runs pass (``--only lock,design,bench``,
run3) and coverage stays at 1403 of 1403 lines and 653 of 653 branches
(``--only coverage``, run4). ``tests/proofs/mutant108.py`` writes the proof
of mutant 108 into ``build/proofs/mutant108``, and the targets
``proof-mutant108`` and ``proof-mutant108-selftest`` of ``flow/proofs.mk``
run it.

The draw on the RTL of commit 637230b
-------------------------------------

The RTL changes of commit 637230b moved the draw. ``signoff run --only
lock,design,bench,coverage,mutants`` on it left survivors 21, 31, 108 and
110, where 31 is the former 30 (``taken_hit[159]``) and 108 and 110 keep
their numbers. Survivor 21 holds one bit of the accumulate stage's pick of
the previous record at 0 (record bit 139, in Sd), and no case made that
pick with a record that reached a report. The ``merges`` case now draws
three arches whose legs hold a bar between them and another to their right,
so each leg line writes the arch root back twice with the inner bar's
write-back between (24 picks of the previous record). Their Sd sits exactly
at the black threshold and a small loss in Suu would make them elongated.
The expected files come from the model (22 reports). With that case the
same run left 31, 108 and 110, and the release run signoff-8 reads 29 of 30
and 18 of 20 with the same three survivors. In a scratch copy of the RTL,
each quarter's pick copy held at 0 failed ``merges``.
