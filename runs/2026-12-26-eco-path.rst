Monitor path ECO
================

Release 1.0's abstract obstructed M5 and above over the whole outline, so a
monitor in the keep-out had no way out. ``make eco`` (``eco/path.tcl``) adds
a path on M5 from the keep-out to the north edge as a metal-only ECO on
release 1.0's routed database, which ``make final`` rebuilt from a clean
build folder in 11 minutes (setup +24.9 ps at SS, as run pd-final-7). Both
runs used 8 threads, and eco-path-2 is the script of commit 9fff5fe.

eco-path-1 opened the path 0.036 um (half a wire and the plain spacing) beyond
its outermost tracks, x 36.168 to 36.960 um. A trial route against an abstract
with that opening used only the inner 14 of the 16 tracks, because the router
holds a wire 0.072 um from the abstract's obstruction, which is a wide shape.
eco-path-2 widens the margin to half a wire and the wide-wire spacing,
0.084 um, and all 16 tracks take a wire (run signoff-5's monitor trial).

Log lines of eco-path-2::

    eco: keep-out x 21.924 to 46.924, y 142.670 to 167.670 um
    eco: 10 M5 straps cross the keep-out
    eco: gap x 34.032 to 39.120 um, tracks x 36.204 to 36.924 um
    eco: path on M5 x 36.120 to 37.008, y 162.670 to 223.830 um
    eco: nearest north pin clk_cfg, 184.656 um from the path
    eco: 0 nets have M5 wire in or beside the path
    eco: detailed routing leaves 0 violations
    eco: 0 routing violations in the final wires

No net of release 1.0 had an M5 wire, patch or via in the path or within
0.072 um of it, so none was rerouted and no wire length changed. The floorplan
check's own scan of the DEF (15,876 nets with M5 shapes) and the views
script's scan of the database (234,184 routed M5 shapes) found the same. The
nearest M5 net shape lies at x 38.748 um, y 169.7 um. The ECO's DEF differs
from release 1.0's in one line, the blockage::

    - LAYER M5 RECT ( 36120 162670 ) ( 37008 223830 ) ;

The SPEF and the three Liberty views are byte for byte the same as release
1.0's, and the flow's timing, from the same extraction, did not move:

==============================  ============  ============
Slack (ps), flow's extraction   Before        After
==============================  ============  ============
Setup, func, SS                 +24.9         +24.9
Hold, func, SS                  +50.5         +50.5
Setup, func, FF                 +257.5        +257.5
Hold, func, FF                  +14.5         +14.5
Setup, shift, SS                +497.8        +497.8
Hold, shift, FF                 +14.5         +14.5
Nets rerouted                                 0
Wire length rerouted (um)                     0
Total wire length (um)          1,060,741     1,060,741
==============================  ============  ============

The ECO's reroute (removing the crossing nets' wires, incremental global
routing and detailed routing around the blockage) therefore ran on an empty
list here, and its handling of nets that do cross is untried on this layout.
The fill cells stay as routed, since no cell moves.

The final floorplan check fails on release 1.0's final layout with the path
settings (no blockage marks the path; 55 passed, 1 failed), and passes on the
ECO's (56 passed).
