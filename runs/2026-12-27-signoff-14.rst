Sign-off run of release 1.3's layout at the standard grade
==========================================================

``signoff run signoff/rosendale_gfp.toml -D results=build/flow --record -j 8``
judged run fast-3's layout, release 1.3's, in the flow's folder (the same
final DEF as runs signoff-12 and signoff-13 rebuilt) with the standard
grade's configuration of commit 7b080dc: the standard grade's locked limits,
clk_line at 803.7 ps in ``constraints/func_standard.sdc``, and release 1.2's
goals of 15,200 um2 and 188.95 mW. It took 47 minutes and wrote its figures
to ``runs/signoff.csv`` under ``rosendale_gfp``, in place of release 1.2's.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       19 of 19 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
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
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rosendale_gfp: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passes, the bench's test=one_vcg and test=flush among them, so
coverage and mutants are measured too: 100% of lines, 98.8% of branches, and
29 of 30 mutants caught, as in release 1.2 (the survivor is the same
``dist_refill.sv:532``).

=====================================  ========================  ========================
Figure, standard grade                 Release 1.2 (signoff-11)  Release 1.3 (signoff-14)
=====================================  ========================  ========================
Setup at SS, TT, FF, func              +30.9, +202.4, +260.3 ps  +112.2, +220.5, +266.3 ps
Hold at FF, func and shift             +7.5 ps                   +9.5 ps
Cell area                              14,958 um2                14,510 um2
Power on the workload, TT              188.419 mW                187.64 mW
Routed wire                            1,047,151 um              1,037,849 um
=====================================  ========================  ========================

What was not checked
--------------------

This run judged the flow's folder, not a clean checkout, and ran without the
release bars and without the project's own checks; run signoff-15 repeats it
from a clean checkout with the release bars. The project's checks of the same
layout passed in runs signoff-12 and signoff-13, and only the power map reads
a grade's figures.
