Mutants
=======

The first mutant run (``signoff run signoff/kdet.toml --only mutants``)
caught 23 of 30 mutants over all modules, short of 26, and its survivors
were answered with new stimulus: a one-sample line followed at once by a
line (the short-line bypass in registration), late tracheid samples at the
end of a line (the skew queue's next-line rule), a ``test_mode`` = 1 phase in
the ``resets`` run (the reset synchronizer's bypass), and regions in the
``closing`` case that give labels 45 and 105 merges and reuse.

The run after them (``--only bench,mutants``) passed: 26 of 30 over all
modules and 17 of 20 in control logic, with all twelve bench runs passing.

Survivors that stay, with the reason:

* ``a_lower`` stuck at 1 in the labeler makes the larger label win a merge.
  Regions and reports stay the same; only label numbers change, which the
  ports show only under label exhaustion. No case was built for it.
* A square step of lane 1 in the classifier. Seven bars whose elongation flag
  depends on that term were added to ``closing``, and the mutant still
  survived, probably because those blobs go to lane 0. Not confirmed.
* ``load_threshold`` left out of ``settings_busy``: the extra write lands on
  the edge of the threshold load, which still takes the old shadow value, so
  only ``cfg_ack`` comes a cycle earlier, and the interface leaves that free.
* ``settings_access`` stuck at 0: a test with writes 0 to 3 cycles before a
  profile ``sol`` ran past its watchdog and did not catch it, and was taken
  out.
* ``rgb1_read_enable`` stuck at 1: the extra reads happen only when their
  result is unused.
* ``close_valid`` kept for one cycle after ``close_ready``: the label stays
  closed and is offered again, which changes only timing inside the block.
* ``taken_hit[159]`` stuck at 0: matters only when label 159 is retired and
  its record is read in the gap's finishing cycle.
