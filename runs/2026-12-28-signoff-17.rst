Record run of the mended RTL at the standard grade
==================================================

``signoff run signoff/rosendale_gfp.toml -D results=build/flow --record -j 8``
judged the layout that run signoff-16 had just rebuilt in its clean clone of
commit 9ec1b43 (release 1.3's layout, on the RTL with the ABORTED mend), with
the standard grade's configuration: its locked limits, clk_line at 803.7 ps
and release 1.2's goals. It took 65 minutes.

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
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  macros       19 of 19 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rosendale_gfp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` under ``rosendale_gfp``
equals signoff-14's (the file had no change): setup +112.2 ps at SS, hold
+9.5 ps at FF, 14,510 um2, 187.64 mW, 100% of lines and 98.8% of branches
covered, and 29 of 30 mutants caught with the same survivor
``dist_refill.sv:532``. The one-bit mend changes no covered line or branch
and no drawn mutant.

As in signoff-16, the rtl check passed with a note that 30 of its 57,365
compare points rest on 20,000 random cycles.

What was not checked
--------------------

This run judged a folder built by another run, without the release bars and
without the project's own checks, which signoff-16 ran on the same layout.
Run signoff-18 repeats it from a clean checkout with the release bars.
