Sign-off run of release 1.3 on run fast-3, recorded
===================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a clean clone of
commit d15d8b2 with an empty build folder. It rebuilt run fast-3's layout
(the same final DEF, byte for byte), built the views, ran the whole sign-off
with the faster grade's configuration ``signoff/rosendale_gfp_fast.toml`` and
then the project's own checks. It ended after 52 minutes with status 0.

Verdict lines::

    PASS  lock         3 of 3 items passed
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    OPEN  coverage     1 of 2 items passed
    OPEN  bench        15 of 17 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        5 of 5 items passed
    OPEN  gatesim      20 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv
    SIGNOFF OPEN rosendale_gfp_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record

The open items are those of ``tb/pending``. The bench fails test=one_vcg
(credit return of a one-beat frame after 21 clk_fab cycles where the bench
asks 22 to 24, and the single-client line-rate cases) and test=flush (the
calendar swap write lands at beat 748), on the RTL and on both netlists from
every start. Coverage and mutants then cannot run. Both tests pass with the
same RTL at the standard grade's 0.8037 ns. Every check of timing, layout,
logic, power and the goals passes.

The project's checks after it all passed: the clock report at SS and FF, the
trunk plan, the scan shift through all ten chains, gate coverage and the SLVT
share (4,284 SLVT cells, 4.41% of 97,034), the four-state reset check (4
passed), the power map (hottest point 17.62 mW in 40 um, 4.6 um from the
keep-out's centre, inside it), the final floorplan check with the path (62
passed), the monitor trial, the hold cells (3,759 within the limit of 4,000)
and the shift select (all 18,046 registers take SI in shift).

Workload
--------

Sign-off runs the bench with clk_line at the constraints' 714.45 ps, and
clk_fab and clk_cfg at their own 1.28 ns and 4 ns. The power check takes the
activity of test=workload, every client backlogged on a calendar of unequal
VCGs, over its 51,468 ns, so the line side switches 9/8 as often a
nanosecond as in release 1.2's runs while the fabric side does not. The
macros' power is the faster grade's locked figures, scaled by 9/8.

Before and after
----------------

Release 1.2 is run signoff-11 on run power-5's layout, at 803.7 ps.

=====================================  ========================  ========================
Figure                                 Release 1.2 (signoff-11)  Release 1.3 (signoff-12)
=====================================  ========================  ========================
clk_line period                        803.7 ps                  714.45 ps
Setup at SS, func                      +30.9 ps                  +23.0 ps
Setup at TT and FF, func               +202.4, +260.3 ps         +131.3, +177.0 ps
Total negative slack                   0                         0
Hold at FF, func and shift             +7.5, +7.5 ps             +9.5, +9.5 ps
Cells by threshold: RVT, LVT, SLVT     84,066, 16,676, 565       81,506, 11,244, 4,284
SLVT share                             0.56%                     4.41%
Cells after synthesis                  87,703                    83,182
Placed cells (no taps, fill)           101,307                   97,034
Cell area                              14,958 um2                14,510 um2
Hold-repair cells                      3,582                     3,759
Power on the workload, TT              188.419 mW                208.04 mW
Routed wire                            1,047,151 um              1,037,849 um
clk_line insertion and skew, SS func   234.9 to 298.2, 63.3 ps   233.5 to 293.3, 59.8 ps
clk_line insertion and skew, FF func   159.8 to 201.3, 41.4 ps   156.7 to 203.3, 46.5 ps
clk_line insertion and skew, SS shift  392.7 to 475.8, 83.0 ps   399.8 to 479.8, 80.0 ps
clk_line insertion and skew, FF shift  254.4 to 307.6, 53.2 ps   256.4 to 315.1, 58.7 ps
Gate-enable setup slack, SS            +366.9 to +444.9 ps       +283.9 to +325.7 ps
Static drop, VDD and VSS               1.43%, 1.50%              1.59%, 1.61%
Die                                    334.638 x 223.830 um      333.666 x 223.290 um
=====================================  ========================  ========================

The RTL did not change. The period came from synthesis at high effort and
setup repair with SLVT (run record "Faster grade: measurement and closure
trials"). Power rose by 10.4%, less than the clock's 12.5%, and the cell area
fell by 3.0%, within both goals (216 mW and 15,600 um2).

What failed or went unchecked
-----------------------------

- test=one_vcg and test=flush fail at the faster clock (above), so release 1.3
  is not signed off, and coverage and mutants were not measured.
- The drc check ran its default sample of 157 of the 782 windows, as in
  release 1.2's runs.
- Power and drop rest on the macros' typical-only views and the limits'
  scaled figures, so both are estimates.
