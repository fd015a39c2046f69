Runs
====

Stage reached, setup WNS and TNS in ``func`` at the slow corner, hold WNS,
global placement density overflow, DRC count and standard-cell area. Timing
at placement uses ideal clocks and estimated parasitics, so hold is shown as
measured there and is not yet repaired (the clock tree comes first). Global
routing and DRC have not been run. Records: ``2026-12-23-placement.rst``.

=========  ========  ==========  ==========  =========  =========  =====  ==========  ===============================
Run        Stage     WNS (ns)    TNS (ns)    Hold (ns)  Overflow   DRC    Area (mm²)  Change
=========  ========  ==========  ==========  =========  =========  =====  ==========  ===============================
place-1    place     -3.175      -2616.3     n/a        0.62%      n/a    1.630       first flow run, 4 lanes
place-2    place     -0.528      -231.7      n/a        0.099      n/a    1.448       2 lanes, reset tree sized up
place-3    place     -0.895      -172.9      n/a        0.099      n/a    1.447       root-map reset flop, full repair
place-4    place     -1.343      -7.8        -0.665     0.099      n/a    1.474       label decodes out of tree paths
place-4b   place     -0.154      -0.93       -0.664     0.099      n/a    n/a         rebuffer chains removed (trial)
place-5    place     -0.238      -1.63       -0.665     0.099      n/a    1.473       chain removal in the flow
=========  ========  ==========  ==========  =========  =========  =====  ==========  ===============================

place-1 overflow is the placer's routability estimate (466 congested tiles,
0.62%); the others are the global placer's final density overflow. place-4b
was a trial in an OpenROAD session on the place-4 database with the same
commands that ``flow/place.tcl`` now runs as its last repair step.

A clean clone ran ``.ci/run`` with an empty ``HOME`` in 22 minutes and
passed: model checks, ``signoff run --only lock,design,bench,mutants``
(bench 16 of 16, mutants 2 of 2), the flow through placement with the
floorplan check (162 passed) and its self test (4 of 4 damaged copies
fail), and ``signoff run --early`` (sdc, constrained and exceptions pass).
Its placement repeated place-5 exactly (WNS -0.238 ns, TNS -1.628 ns,
86,368 instances).
