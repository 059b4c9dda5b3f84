Monitor path checks on release 1.0
==================================

Three checks of the project's own hold release 1.1's monitor path: the final
floorplan check with the path settings, the abstract check of ``make views``
and the monitor trial. Each was run once on release 1.0's results, on commit
9fff5fe's scripts, and failed there as it should. The same checks pass on
release 1.1 in run signoff-5.

The final floorplan check on release 1.0's final DEF (``make
check-final-floorplan FINAL_DEF=build/flow/6_final.def``) derives the same
opening from the floorplan and finds no blockage on it, exit 1::

    PASS path: opening on M5 x 36.120 to 37.008 um, y 162.670 to 223.830 um, inside the gap
    FAIL path: one M5 blockage exactly on the opening (0 found), besides it only the keep-out's
         placement and M1 to M4 blockages (M1, M2, M3, M4, PLACEMENT) and 5 M5 pieces on the
         register files' pin edges
    PASS path: no net has M5 wire, patch or via in the opening
    55 passed, 1 failed

Its check for foreign wires in the path could not fail on a real layout,
since release 1.0 already had none there. It was seen to fail on a copy of the
DEF with an M5 wire, a V4 via and a patch put into the path by an edit, which
it listed by net.

The abstract check, run on release 1.0's abstract against the ECO's DEF
(``build/eco/7_eco.def``), finds 14 faults, exit 2::

    abstract check: the DEF's M5 blockage 36.120 162.670 37.008 223.830 um marks the monitor path
    abstract check: pin VDD has 0 M5 pieces {}, the DEF's straps over the keep-out {...}
    abstract check: pin VSS has 0 M5 pieces {}, the DEF's straps over the keep-out {...}
    abstract check: the M5 obstruction 0.000 0.000 334.638 223.830 um covers the opening
         36.120 162.670 37.008 223.830 um
    abstract check: M5 obstructions cover 74902.0 um2 of 74817.7
    abstract check: 14 faults in build/abstract-fail-1.0/rosendale_gfp.lef

The monitor trial on release 1.0's abstract (``make monitor-trial
ABSTRACT=...``, the abstract of commit 0b9dd8a) finds no path and no supply
pieces, and stops before routing, exit 2::

    monitor trial: the abstract leaves no M5 path to the north edge
    monitor trial: no M5 piece of the block's VDD pin crosses the monitor's VDD rails
    monitor trial: no M5 piece of the block's VSS pin crosses the monitor's VSS rails
    monitor trial: FAIL (3 faults: ...)

The trial's other checks were each seen to fail once on an abstract or run
altered for the purpose: supply vias on the wrong net (24 router violations),
a pin moved after routing, a net's wires deleted, the path narrowed by one
track (15 usable tracks, fewer than the 16 that eight signals need), M1 to M4
obstructed over the monitor, two openings, and a path at the keep-out's west
edge, too far from the monitor's pins.
