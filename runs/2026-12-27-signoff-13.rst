Release run of release 1.3
==========================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a clean clone of
commit a156eba, which holds run signoff-12's figures in ``runs/signoff.csv``.
It rebuilt run fast-3's layout from an empty build folder (the same final DEF,
byte for byte), built the views, ran the whole sign-off of the faster grade
with the release bars, and then the project's own checks. It took 48 minutes.

The release bars allow nothing open, so the items of ``tb/pending`` fail here
as failures. Nothing else failed. Verdict lines::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    FAIL  bench        15 of 17 items passed
    ERROR coverage     1 of 2 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    ERROR mutants      0 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        5 of 5 items passed
    FAIL  gatesim      20 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF FAIL rosendale_gfp_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The bench, coverage, mutants and gatesim items are exactly those of the record
run signoff-12 (test=one_vcg and test=flush at the faster clock, on the RTL
and on both netlists, and the coverage and mutants that a failing run leaves
unmeasured). The record check found every figure within 2% of signoff-12's,
and every figure equals it but the RTL simulation's time (21.2 s against
24.8 s).

The project's checks after it all passed, with signoff-12's figures: the clock
report at SS and FF, the trunk plan, the scan shift through all ten chains,
gate coverage and the SLVT share, the four-state reset check, the power map,
the final floorplan check with the path (62 passed), the monitor trial, the
hold cells (3,759) and the shift select. ``make signoff`` ended with status 2,
from sign-off's verdict alone.

What was not checked
--------------------

The drc check ran its default sample of 157 windows, as in signoff-12. A
further draw, ``signoff run --only drc --seed 2`` on the same layout, ran
another 157 windows and passed; how far the two samples overlap was not read.
