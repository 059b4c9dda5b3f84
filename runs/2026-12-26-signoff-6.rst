Release sign-off run, 1.1
=========================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran in a clean clone of commit
e8c28e8 with the locked limits beside it and an empty build folder. It rebuilt
release 1.0's routed database, ran the monitor path ECO on it, built the views
from the ECO's database, ran the whole sign-off of
``signoff/rosendale_gfp_eco.toml`` with the release bars and then the
project's own checks on the ECO's layout. It took 103 minutes on 8 cores,
beside a CI rehearsal for 19 of them. The release bars compared the run's main
figures with those that run signoff-5 recorded on the same layout (17 of 17
within 2%, all equal).

Verdict lines::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  crossings    9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rosendale_gfp_eco: 31 passed; not applicable: antenna, levels, faults

Every figure equals run signoff-5's and release 1.0's (run signoff-4): setup
+38.4 ps at SS, hold +14.1 ps at FF in both modes, 189.0 mW on the workload,
drop 1.43% on VDD and 1.49% on VSS, 29 of 30 mutants caught, 100% of lines and
98.8% of branches. The goals held the ECO to no cell added, removed, moved or
resized (0, 0, 0, 0), and the frozen check found no change in ports, netlist,
clock tree, placement, base layers, pins, pin order or outline against release
1.0's final DEF.

What the layout checks covered. The drc check ran the flow's KLayout deck on
157 of the die's 782 windows, the same draw as run signoff-5's, and judged no
marker beyond the 15 rules that stock blocks break too (172,376 markers in
those). With the four further draws of run record "DRC draws on release 1.1",
372 distinct windows were checked; none lies over the monitor path. The lvs
check holds each cell's layout to its library's and traces the GDS's metal and
vias to every pin, supplies included (0 opens of 112,709 nets, 0 shorts, 0
ports without a label), and extracts no device, since the kit has no LVS deck.

The project's checks after sign-off all passed on the ECO's layout: the clock
report at SS and FF, the trunk plan, the scan shift through the ten chains
(18,046 flops), gate coverage (96.57%) and SLVT share (0.61%), the four-state
reset check, the power map (hottest point 0.6 um east and 5.2 um south of the
keep-out's centre, next 23% below), the final floorplan check with the path
(56 passed, 0 failed) and the monitor trial (16 usable tracks, 0 router
violations, PASS).
