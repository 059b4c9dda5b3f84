Release run of the mended RTL at the standard grade
===================================================

``make signoff SIGNOFF_FLAGS="--release -j 8"
SIGNOFF_CONFIG=signoff/rosendale_gfp.toml
SIGNOFF_LIMITS=signoff/rosendale_gfp.limits.toml`` ran in a clean clone of
commit 0b99281 with an empty build folder. That commit holds the ABORTED mend
and the same standard-grade figures in ``runs/signoff.csv`` that signoff-17
wrote. The run rebuilt release 1.3's layout, built the views, ran the whole
sign-off with the standard grade's configuration and the release bars, and
then the project's own checks, the ones at NUM_VCG = 16 among them. It ended
after 83 minutes with status 0, beside the CI rehearsal ci-2 on other cores.

Verdict lines::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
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
    SIGNOFF PASS rosendale_gfp: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with nothing open, the record among them (17 of 17
figures equal to ``runs/signoff.csv``). The project's checks passed:
clock report, trunk plan, scan shift, gate coverage, the four-state reset
check, power map, final floorplan check, monitor trial, 3,759 hold cells,
shift select, and at NUM_VCG = 16 the testbench's runs (91 passed, 5 listed
misses), the flush test (89 checks) and synthesis. The mended RTL is
therefore signed off at the standard grade with release 1.3's layout.

What was not checked
--------------------

The faster grade's release run was not repeated on this RTL. With the items
of ``tb/pending`` open it can only end SIGNOFF FAIL, as signoff-13 did, and
its record run signoff-16 gave signoff-12's verdict and figures.
