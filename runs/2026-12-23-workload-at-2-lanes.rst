Workload at 2 lanes exhausted labels
====================================

With ``MUL_LANES`` changed from 4 to 2, the ``workload`` bench run failed
(``signoff run signoff/kdet.toml --only lock,design,bench``, out folder
``fn3``)::

    ERROR cycle 79103: unexpected report 72001901a200d002 (class 1 flags 11001 limits 00 overrun 0 line 100 area 418 x 0..208 height 2)
    ERROR cycle 118206: 557 of 3187 expected reports never appeared
    ERROR cycle 118494: STATUS 002 shows an overrun or an error in the workload

STATUS bit 1 is label_exhausted. A probe bound into a copy of the bench
counted the labels in use and the closed labels waiting for the classifier
at the end of each line: the waiting count grew by about 7 a line until all
255 labels were taken at line 18. The workload closed 32 blobs a line, the
rate that 780 / 24 gives at 2 lanes.

Counting cycles in which the classifier was ready and no record was offered
showed three causes:

* The read-out scanned the closed vector one label per cycle.
* It stopped during the whole gap pass, because the pass owns ``u_equiv``
  port B, although most pass cycles write nothing.
* The moments unit held one record, so the next read waited until the
  classifier took the current one, and in lines of heavy merge load the
  single-port moment memories then had few spare cycles.

Fixes, in ``kdet_label_table`` and ``kdet_moments``: a priority encoder picks
the lowest waiting label, the read-out uses port B on pass cycles that write
nothing, one record is staged ahead of the classifier, and a closed label is
freed as soon as its record is read rather than at the next gap.

=====================================  ===========  ===========
Measure (workload, 8 lines)            before       after
=====================================  ===========  ===========
records taken by the classifier        131 to 231   225 to 242
cycles the classifier waited           940 to 3253  508 to 882
=====================================  ===========  ===========

The classifier then took about 30 records a line against 32 closings, still
short, because reads that wait for the moment memories in the R3 lines cost
about 60 cycles a line. The specification now keeps 15% of the line period
for those reads, so the sustained closing rate at 2 lanes is 27 a line
(55 at 4), and the case generator drives that rate. With it the waiting count
stays at 1 to 5 and all twelve runs pass (``fn6``, ``fn7``).
