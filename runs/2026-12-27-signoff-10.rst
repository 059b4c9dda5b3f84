Sign-off run of release 1.2 on run power-5, recorded
====================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a clean clone of commit
7b7f0c8 with the locked limits beside it and an empty build folder. It
synthesized the RTL, built the layout from the floorplan to the final GDS
(the same DEF, byte for byte, as run power-5), built the views, ran the whole
sign-off of ``signoff/rosendale_gfp.toml`` and then the project's own checks
on the same layout. It took 109 minutes on 8 cores, with a clean-clone CI run
of the same commit beside it for 24 of them (passed). ``runs/signoff.csv`` now
holds its 15 figures under ``rosendale_gfp``, in place of signoff-8's.

Verdict lines::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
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

The goals::

    cell_area_um2   14958 (at most 15200)
    power_mw        188.42 (at most 188.95)

The project's checks after it (``make signoff`` ended with status 0):

=====================================  ============================================
Check                                  Result
=====================================  ============================================
Clock report, SS and FF                pass: clk_line 234.9 to 298.2 ps, skew
                                       63.3 ps at SS; 159.8 to 201.3 ps, 41.4 ps
                                       at FF; clk_fab skew 31.3 and 21.5 ps
Trunk plan, func and shift, SS and FF  pass; gate-enable slack +366.9 to +444.9 ps
                                       at SS
Scan shift, ten chains                 pass, 18,046 flops, 0 mismatches
Gate coverage and SLVT share           pass; 96.57% of clk_line flops gated; 565
                                       SLVT cells, 0.56% of 101,307
Four-state reset check                 pass
Power map                              pass; 16.05 mW in 40 um, 0.6 um east and
                                       5.2 um south of the keep-out's centre
Final floorplan check with the path    pass, 60 passed, 0 failed
Monitor trial                          pass, 8 signals and both supplies, 0
                                       violations
Hold cells                             pass, 3,582 within the limit of 4,000
Shift select                           pass, 18,046 registers take SI in shift
=====================================  ============================================

Before and after
----------------

The first layout of release 1.2 (run hold-14, record run signoff-8) is kept
as a column, since the trials that led from it are in the run record "Power
and hold trials".

=================================  ==================  ==================  ==================
Figure                             Release 1.1         Release 1.2, first  Release 1.2
                                   (signoff-6)         (signoff-8)         (signoff-10)
=================================  ==================  ==================  ==================
Hold-repair cells                  11,317 (959.7 um2)  4,080 (295.5 um2)   3,582 (312.2 um2)
- padding SRAM inputs              505                 2,994               2,479
- padding scan links               7,355               196                 161
- padding register D pins          964                 401                 472
- padding paths through logic      2,493               489                 470
Cell area                          15,599 um2          15,078 um2          14,958 um2
Placed cells                       108,667             102,450             101,307
Power on the workload, TT          188.953 mW          188.964 mW          188.419 mW
- switching                        13.10 mW            13.32 mW            12.93 mW
- clock network                    11.56 mW            11.40 mW            11.37 mW
Wire length                        1,060,741 um        1,119,790 um        1,047,151 um
Wire capacitance                   177.8 pF            190.5 pF            172.8 pF
Setup, func, SS                    +38.4 ps            +39.5 ps            +30.9 ps
Hold, func and shift, FF           +14.1 ps            +9.0 ps             +7.5 ps
clk_line skew, func, SS            74.9 ps             67.3 ps             63.3 ps
clk_line skew, shift, SS           97.1 ps             84.3 ps             83.0 ps
Excepted endpoints                 268                 18,143              18,143
=================================  ==================  ==================  ==================

The classes are those of ``make hold-cells`` with ``--classes``. The SRAM
inputs now take one larger delay cell each, where hold-14 often took two to
four smaller ones in a row. The serpentine chains cut the routed wire by
72,639 um against hold-14 and 13,590 um against release 1.1, and the wire
capacitance by 17.7 pF, so switching power fell 0.39 mW. Setup at SS lost
8.6 ps and hold at FF 1.5 ps against signoff-8, both within their limits.

What was not checked
--------------------

The drc check ran its usual sample of 157 of the 782 windows; no other draw
was made on this layout. Gate-level simulation and the bench ran as sign-off
runs them; nothing here simulates the layout with delays. The crossings
between regional trees (4 links) are printed by the stitch step and held by
no check.
