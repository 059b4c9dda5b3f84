Slice outline and the keep-out on the hot spot
==============================================

The layouts up to pd-final-6 started at 48.8% of a core sized from 0.2 um2 a
cell (die 81,076 um2), and the keep-out stood between the first two north
bank pairs, where the first power map put 2.57 mW in its window against
12.49 mW at the VCG FIFO memory. The floorplan now sizes the core from the
netlist's own area at 53%, gathers the three ingress FIFOs around the
keep-out north-west of the centre, closes the gap in the north bank row, and
moves the VCG FIFO memory 40 um below the descriptor table. Run fp-1 is that
floorplan on the netlist of pd-final-6, through ``make final`` on 8 threads
(commit 667cf36 and the working tree before it).

Outline
-------

::

    floorplan: 12003 um2 of cells, 1272 um2 more for 17450 scan flops, 191 um2 of taps and 25351 um2 of macros
    floorplan: 53.0% of a core of 331.614 x 220.860 um, die 333.774 x 223.020 um
    floorplan: core 331.614 x 220.860 um, 53.2% of cells, taps and macros (target 53%)

The die is 74,438 um2, within the 75,000 of the limits. The tap estimate
leaves out the end caps where macros cut the rows, so the start is 53.2%.
The floorplan check now holds the start to 53% within 1 point and the ingress
FIFOs to the keep-out's sides. On the floorplan of pd-final-6 it fails::

    FAIL utilization of cells, taps and macros at the floorplan: 48.9% (target 53% within 1)
    FAIL placed: ingress FIFOs beside the keep-out (u_ingress_fifo_high.u_macro apart, ...)

Routing
-------

The first route of fp-1 ended with two shorts on M5 that the router did not
count as its own (DRT-9916 in the log, "Short on M5"). The M5 obstruction
that keeps vias off each register file's pin edge covered a supply strap of
the east FIFO (strap at x 55.38 um, pin edge x 54.78 to 55.78 um). The route
script now leaves the straps that cross a pin edge out of the obstruction. The
second route has no violation.

=================================  ==================  ==================
Figure (flow, extracted)           pd-final-6          fp-1
=================================  ==================  ==================
Die (um2)                          81,076              74,438
Setup, func, SS (ps)               +30.7               +27.0
Hold, FF (ps)                      +14.6               +12.9
Router violations                  0                   0
Cell area after routing (um2)      40,802              40,855 (56%)
clk_line insertion, SS (ps)        225.1 to 291.9      231.7 to 301.6
clk_line skew, SS (ps)             66.8                69.8
Static drop VDD, VSS               1.44%, 1.44%        1.45%, 1.53%
Power on the workload (mW)         213.4               213.8
=================================  ==================  ==================

The drop of fp-1 comes from ``signoff run --only power,ir`` (run fp-1-ir),
worst at the south ingress FIFO (10.7 mV on VSS at x 34.4 um, y 124.3 um).

Power map
---------

``make power-map`` on the instance power of run fp-1-ir (typical corner,
workload) and the routed DEF of fp-1::

    power-map: hottest point x 35 y 150 um, 16.13 mW in 40 um
    power-map: keep-out x 21.924 to 46.924 um, y 141.86 to 166.86 um, 15.14 mW in its window, 94% of the hottest point
    power-map: PASS the hottest point lies +0.6 um in x and -4.4 um in y from the keep-out's centre, inside the keep-out
    power-map: next hottest point more than 40 um from the keep-out, x 260 y 35 um, 12.95 mW, 20% below the hottest
    power-map: PASS the keep-out's centre (34.424, 154.36) is north-west of the die's centre (166.887, 111.51)

The same script on pd-final-6 (run power-map-2, instance power of a
``--only power`` run on that layout, 213.4 mW) fails::

    power-map: hottest point x 260 y 70 um, 12.42 mW in 40 um
    power-map: FAIL the hottest point lies +152.5 um in x and -113.2 um in y from the keep-out's centre, outside the keep-out

With windows of 60 to 100 um the hottest point of fp-1 lies 5 to 26 um
south-east of the keep-out's centre, over the south FIFO and the fabric logic,
just outside the keep-out. The map rests on typical-only macro views and the
limits' macro figures, so it is an estimate, and most of the hot spot's power
is the three FIFOs' own.

Review
------

A review of the revised floorplan section worked the hot spot, the trunk,
the drop, congestion and pins through fp-1 and found six faults (DR-22 to
DR-27 in the design review table). The M5 shorts were one of them and are
fixed above. The hot spot rule was tightened from the keep-out's window to the
keep-out itself, and the map now prints its lead and the wider windows.
