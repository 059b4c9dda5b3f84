Hold repair classes
===================

Release 1.1's routed netlist holds 11,317 cells that hold repair inserted
(6,696 BUFx2, 4,619 BUFx4 and 2 BUFx2 LVT, 959.7 um2), counted by
``make hold-cells`` on the final netlist of commit 2a82116, which fails on it::

    hold cells: build/flow/6_final.v: 108690 instances, 11317 inserted by hold repair (959.7 um2 of 40949.8 um2 in the netlist's instances)
    hold cells: FAIL, 11317 over the limit of 4000

The repair logs of that build give where they came from. After the clock
tree, 7,173 endpoints missed the flow's 20 ps hold margin and took 10,105
buffers (with 67 more in setup repair's own hold pass). After global routing,
645 endpoints took 1,067 more, and 78 went in on the way.

Measurement
-----------

``make hold-endpoints`` (``scripts/hold_endpoints.tcl``) times the database
that the clock tree step now keeps before any repair (``4_cts_unrepaired.odb``)
in both modes at both corners, with the placement's parasitics, and writes
every endpoint within 40 ps of hold slack with its path. The slack holds the
specification's margins (10 ps hold uncertainty, 5% OCV, 10% on the macros)
but not the repair's margin. ``scripts/hold_classes.py`` sorts each endpoint by
the path's start and end: a port path, an SRAM input, a register back to its
own D, a scan link (a register's QN straight to the next SI), and other
register paths, the last two by whether launch and capture hang on one leaf,
on two leaves of one regional tree or on two trees. Distinct endpoints under
each margin, in any mode and corner:

============  =====  ==========  =========  ========  ===========  =====
Margin (ps)   Port   SRAM input  Scan link  Register  Own D loop   All
============  =====  ==========  =========  ========  ===========  =====
0 (misses)    208    1,995       169        62        0            2,434
10            256    2,250       555        70        0            3,131
14            256    2,280       981        75        0            3,592
20            258    2,357       4,429      153       0            7,197
============  =====  ==========  =========  ========  ===========  =====

- No path from a register back to its own D comes within 20 ps. The buffers
  that a trace of the netlist puts on those loops sit on a register's output
  ahead of an inverter that feeds both the loop and, before setup repair
  rebuilt the cone, an SRAM input or the next scan link.
- SRAM inputs miss by up to 16.9 ps at FF (median 4.9 ps). The SRAM views ask
  for 50 ps of hold at every input, and a queue bank's write data register
  drives its SRAM through one inverter, about 50 ps at FF, while the SRAM's
  clock pin hangs on a buffer fed from its nearest register leaf's input, so it
  arrives with its registers.
- Every scan link that misses crosses two regional trees. At FF in shift, of
  the links within 40 ps, 7,466 hang on one leaf, 4,460 on two leaves of a
  tree and 1,349 on two trees. Under 14 ps there are 30, 280 and 671.
- Port paths and the crossings between clocks miss by up to 151 ps in shift,
  where every register is clocked by scan_clk, and the functional inputs and
  the clk_cfg-to-clk_line command registers are timed into D pins that take
  nothing while scan_en is 1.

Correlation
-----------

The same script run on release 1.1's global-route database (the last repair,
with the global routes' parasitics) and on its final database with the
flow's extraction was compared with sign-off's hold slack on every endpoint
(run signoff-6, ``timing/*/*/sta.tsv``). Sign-off's slack less the flow's:

==========================================  =========  ==============  ======
Endpoints                                   Worst      1st percentile  Median
==========================================  =========  ==============  ======
Within 22 ps at global route, FF            -5.7 ps    -3.1 ps         -0.4
22 to 30 ps at global route, FF             -12.4 ps   -4.4 ps         -0.6
30 to 50 ps at global route, FF             -22.4 ps   -10.8 ps        -0.4
All, against the flow's final extraction    -6.7 ps    -4.3 ps         -0.5
Ports in shift, against global route        -15.8 ps   -10.4 ps        -3.1
==========================================  =========  ==============  ======

The 20 ps margin therefore covered a worst of about 12 ps where the repair
works, and the ports, whose budgets the flow counts from another reference
register than sign-off (the flow's session holds both corners), need about
19 ps: on run pd-final-2, sign-off read the scan inputs 18.7 ps worse than the
flow, whose reference register arrived 11.2 ps later at FF (run record "Layout
rebuilt on the current RTL").

What this run leaves out
------------------------

The classes are read from the worst path of each endpoint only, and the
buffers are not traced back to endpoints one by one. Sign-off was compared on
release 1.1's layout, whose repair had a 20 ps margin, so endpoints that the
repair left near 14 ps were not sampled. The trials that follow measured that
on their own layouts (run record "Hold recovery trials").
