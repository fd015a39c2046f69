Two bench cases for the skew queue and the square limbs
=========================================================

Two one-line faults of the RTL passed every bench run. Both are observable
at the ports of ``kdet``, so each now has a case of its own. The RTL is
unchanged.

======================  ===========================================  ====================================
File and line           Fault                                        Where it shows
======================  ===========================================  ====================================
kdet_skew_queue.v:97    ``entry_sol[write_pointer] <= sample_sol``   a secondary sol queued behind the
                        removed, so no entry keeps its sol flag      last sample of a line shorter than
                                                                     512 samples
kdet_classifier.v:291   ``A_SQ1`` reads ``square[30:16]``, so bit    a square operand with bit 31 set
                        31 of the operand is lost on the A side      and a small top limb
======================  ===========================================  ====================================

Cause
-----

The queued sol flag is read only when a profile sample pops the head with a
second entry behind it. It then decides whether the next head is column 0 or
the head's column plus one. At column 511 the 9-bit column wraps to 0, so on
full lines both give the same answer, and no case had a short line whose
next secondary sol was already queued when the profile reached its last
sample. With the flag lost, the next profile line finds the head at the
wrong column, flushes the queue and reads that channel as zero until the
next sol.

The classifier squares ``|T2|``, ``16|D2|`` and ``32|Mxy|`` from three
16-bit limbs.
The bars of ``closing`` catch a dropped cross term, but no blob had an
operand in [2^31, 2^32). With the top limb zero, the lost bit takes half or
more off the square, which is enough to flip the elongated flag and the
class.

New cases
---------

``lead_wrap`` has groups of short lines (16 to 40 samples, and four of 511)
with RGB and tracheid leads from 0 to 8 samples and 0 to 6 idle cycles
between lines. The next secondary sol is queued behind a line's last sample
30 times in each stream, and it arrives in the cycle of the last profile
sample 5 times in each stream. The data are random and the score weights
darkness, tone and profile, so a channel read as zero changes the map
words. The generator checks that the model sees no skew, protocol or
overflow event.

``square_limbs`` has six black, filled blobs in three pairs, one blob of a
pair on each lane. In each blob one operand lies in [2^31, 2^32) with a zero
top limb: ``32|Mxy|`` = 0xB22D2000 (two parallelograms), ``16|D2|`` = 0xB07BFF00
and 0xB83AAD00, and T2 = 0x832D4000 and 0x83ABD000. The generator forms the
six limb products in Python and checks that each blob's flag flips when bit
31 of its own square is lost.

``lead_wrap`` joins the run ``test=shift,queue_comb_dots`` and
``square_limbs`` the run ``test=random_b``, so the bench keeps twelve runs.

Results
-------

Each bench was built as sign-off builds it (Verilator, 2 lanes), once from
the repository's RTL and once from a copy with one fault applied, and all
twelve runs were played on each (bench builds under
``/var/cache/probe/verify``, not kept).

============================================  ==========  ==========  ==========
Run                                           RTL         Fault 1     Fault 2
============================================  ==========  ==========  ==========
``test=shift,queue_comb_dots`` (before)       pass        pass        pass
``test=random_b`` (before)                    pass        pass        pass
``test=shift,queue_comb_dots,lead_wrap``      pass        FAIL        pass
``test=random_b,square_limbs``                pass        pass        FAIL
the other ten runs                            pass        pass        pass
============================================  ==========  ==========  ==========

With fault 1, ``lead_wrap`` ends with 2,931 errors, all map words, for
example::

    map_data 01d0, expected 0116 (input cycle 2868, sol 1)

With fault 2, ``square_limbs`` ends with 7 errors: the six reports come out
with the other class and elongated flag, and the expected ones never
appear::

    ERROR cycle 100500: unexpected report 9a000f8b4000293c (class 2 flags 01101 limits 00 overrun 0 line 62 area 2880 x 0..41 height 60)
    ERROR cycle 128573: unexpected report 7a001896805f7c60 (class 1 flags 11101 limits 00 overrun 0 line 98 area 5760 x 95..124 height 96)
    ERROR cycle 149538: 6 of 6 expected reports never appeared

Fault 1 applied to only the RGB queue gives 1,504 errors, and to only the
tracheid queue 1,441. Fault 2 applied to one lane only fails the blob of
each pair that lane classifies. Three nearby faults were tried on the same
benches as well: bit 31 lost on the B side of the same products
(``B_SQ1``) fails ``square_limbs`` only, bit 15 lost from the low limb
(``A_SQ0``) fails ``closing``, ``merges`` and ``square_limbs``, and the sol
flag read at the head instead of the entry behind it fails every run with
stream data.

function-2 is ``make function`` (``SIGNOFF_JOBS=10``) on the new cases::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  coverage     4 of 4 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 223 s
            note: survivor 109 (control): rtl/kdet_registration.v:113: 'step_valid & rgb_inside & ~same_rgb' stuck at 1

The twelve runs take 14.0 s together (15.6 s in function-1), lines and
branches stay at 100%, and the draw's mutants are caught as before (30 of 30
and 19 of 20). ``make model-check`` passes, and ``tests/gen_cases.py``
rewrites every older case byte for byte.

Not covered
-----------

``lead_wrap`` has no growing pixels, so it exercises no labeling or reports
on short lines. ``square_limbs`` uses the reset class settings and operands
below 2^32, so bit 31 with a nonzero top limb is not tested, where the same
fault changes a square by a smaller share. The bench does not show that
each lead group alone would catch fault 1, since it stops printing after 40
errors, and the generator counts queued sols from the stimulus, not from
the RTL's queue state.
