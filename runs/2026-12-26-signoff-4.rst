Release sign-off run, 1.0
=========================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a clean clone of commit
0b9dd8a with the locked limits beside it and an empty build folder. It
synthesized the RTL, laid it out, built the hand-off views, ran the whole
sign-off with the release bars and then the project's own checks. It took 104
minutes on 8 cores, beside a CI rehearsal for its first 16, and used at most
24 GB. This commit adds the bench's idle line reset to the layout of run
signoff-3; the layout is the same (run pd-final-7), and the release bars
compared the run's main figures with those that signoff-3 recorded in
``runs/signoff.csv`` (17 of 17 within 2%).

A first attempt with ``--release --record`` stopped after 16 minutes, at
sign-off's start, with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``. The figures of signoff-3 were
then committed, and the run was started again without ``--record``.

Verdict lines::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rosendale_gfp: 30 passed; not applicable: frozen, antenna, levels, faults

Slack in each mode and corner (ps), from the extracted routes, equal to run
signoff-3:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       +38.4   +202.6  +256.4  +49.4   +27.4   +14.1
shift      +505.5  +598.5  +649.3  +49.4   +28.9   +14.1
=========  ======  ======  ======  ======  ======  ======

Other figures of the run: 87,703 cells synthesized, die 74,902 um2, 108,667
placed cells, 0 router violations, 189.0 mW on the workload at TT (147.5 mW in
the macros, an estimate), static drop 1.43% on VDD and 1.49% on VSS, 100% of
lines and 98.8% of branches (651 of 659) covered, and 29 of 30 mutants caught
(96.7%), 20 of 20 on control. The idle line reset kills ``clocks.sv:108``,
which survived signoff-3. The one survivor is ``dist_refill.sv:532``, which
keeps a frame-end mark on a VCG FIFO word once it has been read. The marks are
summed only when a VCG is flushed, a whole calendar cycle after its last beat,
by which time the encapsulator has written every word of that VCG's FIFO
again, so no test at the ports is known that shows it. Sign-off did not prove
it equivalent within its time.

The project's checks after the sign-off command all passed on the same
layout: clock report at SS and FF, trunk plan (equal to the one in the design
specification), scan shift through the ten chains (18,046 flops), gate
coverage 96.57% with 666 SLVT cells (0.61%), the four-state reset check (4 of
4), the power map (hottest point 5.2 um from the keep-out's centre, 15.92 mW,
next 23% below) and the floorplan check on the final layout (49 of 49).
