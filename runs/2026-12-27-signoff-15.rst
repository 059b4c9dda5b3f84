Release run of release 1.3's layout at the standard grade
=========================================================

``make signoff SIGNOFF_FLAGS="--release -j 8"
SIGNOFF_CONFIG=signoff/rosendale_gfp.toml
SIGNOFF_LIMITS=signoff/rosendale_gfp.limits.toml`` ran in a clean clone of
commit 701f44a, which holds run signoff-14's figures in ``runs/signoff.csv``.
It rebuilt run fast-3's layout from an empty build folder (the same final DEF,
byte for byte), built the views, ran the whole sign-off with the standard
grade's configuration and the release bars, and then the project's own
checks. It ended after 47 minutes with status 0.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  crossings    9 of 9 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rosendale_gfp: 30 passed; not applicable: frozen, antenna, levels, faults

The record check found every figure within 2% of signoff-14's, and every
figure equals it but the RTL simulation's time (19.0 s against 24.8 s).

The project's checks after it all passed: the clock report at SS and FF, the
trunk plan, the scan shift through all ten chains, gate coverage and the SLVT
share, the four-state reset check, the power map (with the standard grade's
macro power), the final floorplan check with the path (62 passed), the monitor
trial, the hold cells (3,759) and the shift select.

Release 1.3's layout is therefore signed off at the standard grade, beside
release 1.2. At the faster grade it stays open (runs signoff-12 and
signoff-13).

What was not checked
--------------------

The drc check ran its default sample of 157 of the 782 windows.
