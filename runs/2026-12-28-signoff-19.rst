Release run on the new frame-order checker at the standard grade
================================================================

``make signoff SIGNOFF_FLAGS="--release -j 8"
SIGNOFF_CONFIG=signoff/rosendale_gfp.toml
SIGNOFF_LIMITS=signoff/rosendale_gfp.limits.toml`` ran in a clean clone of
commit 7e70593 with an empty build folder, on 8 cores beside the CI
rehearsal ci-3. That commit holds the reference model's rule for a client's
frame order across a CLIENT move (run record "A client's frame order across a
CLIENT move") and the RTL and ``runs/signoff.csv`` of signoff-18. The run
rebuilt release 1.3's layout, built the views, ran the whole sign-off with
the standard grade's configuration and the release bars, then the project's
own checks, the ones at NUM_VCG = 16 among them. It ended after 86 minutes
with status 0.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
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
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rosendale_gfp: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed with nothing open, the record among them. Of the run's 95
figures in ``report.json``, all but the RTL simulation's time (41.0 s against
40.8 s) equal signoff-18's: setup +112.2 ps at SS, 187.64 mW, line rate 8.00
bytes a cycle, 100% of lines, 98.8% of branches and 29 of 30 mutants. The
project's checks passed: clock report, trunk plan, scan shift, gate coverage,
the four-state reset check, power map, final floorplan check, monitor trial,
3,759 hold cells, shift select, and at NUM_VCG = 16 the testbench's 96 runs
with none listed, the flush test (89 checks) and synthesis.

CI rehearsal ci-3 (``bash .ci/run`` in a clean clone of the same commit,
``env -i``, CI=true, an empty HOME, 7 cores) passed in 34 minutes: function
checks 8 minutes (mutants 500 s), the model's self-test and its nine
mutants, the testbench at NUM_VCG = 16 in 224 s with 96 of 96 passing, and
the flow through placement with its checks.

What was not checked
--------------------

The faster grade's whole sign-off was not repeated on the new checker. Its
function checks (``make function-fast``) end SIGNOFF PARTIAL with only the
items of ``tb/pending`` open, as in signoff-16, and the model is read by no
layout, timing or power check.
