Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a clean clone of
commit fd4abc5, which holds run signoff-8's figures in ``runs/signoff.csv``
and release 1.2's two misses in ``tb/pending`` (4,080 hold cells against
4,000, and 188.964 mW against 188.95 mW). The release bars allow nothing
open, so the run cannot sign release 1.2 off. It was made to show the bars'
verdict on the layout, which it rebuilt from a clean build folder.

When this record was written (01:50, 92 minutes in), these checks had
ended::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed

The timing checks that read the constraints (constrained, exceptions, clocks,
sdc), routing, goals and the record comparison had not ended, and neither
had the project's checks that ``make signoff`` runs after sign-off. Their
results are not known here. Run signoff-8 ran the same checks on the same
layout, and there only goals failed.
