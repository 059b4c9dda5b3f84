Release run of release 1.2
==========================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a clean clone of
commit e6bf20d, which holds run signoff-10's figures in ``runs/signoff.csv``
and nothing open in ``tb/pending`` beyond the locked copy's own line. It
rebuilt run power-5's layout from an empty build folder (the same DEF, byte
for byte), built the views, ran the whole sign-off with the release bars and
then the project's own checks. Sign-off's verdict came about 116 minutes in.

Verdict lines::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rosendale_gfp: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of its report equals run signoff-10's, except the RTL
simulation's time (54.1 s against 51.3 s). The record check compared its
figures with ``runs/signoff.csv``.

The project's checks after it all passed, and ``make signoff`` ended with
status 0 after 118 minutes: the clock report at SS and FF, the trunk plan,
the scan shift through all ten chains, gate coverage and the SLVT share, the
four-state reset check, the power map, the final floorplan check with the
path (60 passed, 0 failed), the monitor trial, the hold cells (3,582 within
the limit of 4,000) and the shift select. Their figures equal run
signoff-10's (run record "Sign-off run of release 1.2 on run power-5,
recorded").

What was not checked
--------------------

The drc check ran the same sample of 157 of the 782 windows as signoff-10,
since neither run drew another with ``--seed``.
