Sign-off run of release 1.2, recorded
=====================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a clean clone of commit
8d47856 with the locked limits beside it and an empty build folder. It
synthesized the RTL, built the layout from the floorplan to the final GDS
(the same DEF and netlist, byte for byte, as run hold-14), built the views,
ran the whole sign-off of ``signoff/rosendale_gfp.toml`` and then the
project's own checks on the same layout. It took 96 minutes on 8 cores, with
a clean-clone CI run beside it for 19 of them. ``runs/signoff.csv`` now holds
its 15 figures under ``rosendale_gfp``, in place of release 1.0's.

An earlier record run, signoff-7, on commit a8ef219, was stopped after its
layout was built, because a CI run of the same commit failed sign-off's early
check on the shift constraints (run record "Hold recovery trials").

Verdict lines::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        4 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rosendale_gfp (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The only failing item::

    FAIL  goals        4 of 5 items passed
            fail power_mw: 188.96 (at most 188.95)

The project's checks after it (``make signoff`` ended with status 2):

=====================================  ============================================
Check                                  Result
=====================================  ============================================
Clock report, SS and FF                pass: clk_line 225.6 to 292.9 ps, skew
                                       67.3 ps at SS; 150.1 to 198.6 ps, 48.6 ps
                                       at FF; clk_fab skew 33.5 and 23.4 ps
Trunk plan, func and shift, SS and FF  pass; gate-enable slack +393.4 to +433.6 ps
Scan shift, ten chains                 pass, 18,046 flops, 0 mismatches
Gate coverage and SLVT share           pass; 573 SLVT cells, 0.56% of 102,450
Four-state reset check                 pass
Power map                              pass; 16.01 mW in 40 um, 0.6 um east and
                                       5.2 um south of the keep-out's centre
Final floorplan check with the path    pass, 56 passed, 0 failed
Monitor trial                          pass, 8 signals and both supplies, 0
                                       violations
Hold cells                             fail, 4,080 over the limit of 4,000
Shift select                           pass, 18,046 registers take SI in shift
=====================================  ============================================

Before and after
----------------

=================================  ==================  ==================
Figure                             Release 1.1         Release 1.2
                                   (signoff-6)         (signoff-8)
=================================  ==================  ==================
Hold-repair cells                  11,317 (959.7 um2)  4,080 (295.5 um2)
- padding SRAM inputs              505                 2,994
- padding scan links               7,355               196
- padding register D pins          964                 401
- padding paths through logic      2,493               489
Cell area                          15,599 um2          15,078 um2
Placed cells                       108,667             102,450
Power on the workload, TT          188.953 mW          188.964 mW
- switching                        13.10 mW            13.32 mW
- clock network                    11.56 mW            11.40 mW
Wire length                        1,060,741 um        1,119,790 um
Wire capacitance                   177.8 pF            190.5 pF
Setup, func, SS                    +38.4 ps            +39.5 ps
Hold, func and shift, FF           +14.1 ps            +9.0 ps
clk_line skew, func, SS            74.9 ps             67.3 ps
clk_line skew, shift, SS           97.1 ps             84.3 ps
Excepted endpoints                 268                 18,143
=================================  ==================  ==================

The classes are those of ``make hold-cells`` with ``--classes``, which follows
each hold cell's output to the first cells that are not hold cells and takes
the first of SRAM input, scan link, register D pin or logic among them.

The cell area goal (15,200 um2) is met. The power goal misses by 0.011 mW.
Internal power fell 0.22 mW, but switching power rose 0.23 mW and
combinational power 0.16 mW, with 12.8 pF (7%) more wire capacitance. The
nets that reach a scan input grew from 221,044 to 251,059 um of half-perimeter
wire (``scripts/si_net_length.py`` on both final DEFs), about half of the
59,048 um of extra routed wire: the chains' new order gives up some of the
neighbours that placement chose, and those nets load register outputs in the
functional mode too. Both misses are listed in
``tb/pending``, so release 1.2 is not signed off and release 1.1 stays the
signed-off release.

What was not checked
--------------------

The drc check ran its usual sample of 157 of the 782 windows; no other draw
was made on this layout. Gate-level simulation and the bench ran as sign-off
runs them; nothing here simulates the layout with delays.
