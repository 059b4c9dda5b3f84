First power map
===============

``scripts/power_map.py`` spreads the workload power of each instance over the
routed layout and sums it in a 40 um window around each point of a 5 um grid.
It read the instance power table of the second whole sign-off run (run
signoff-2, test=workload at TT) and the DEF of run pd-final-6. Each macro's
power from its Liberty view, plus its figure from the limits, is spread evenly
over its outline, and each cell's power sits at its origin. The macros' views
are typical only, so the map is an estimate. The keep-out is the one placed
(x 95 to 120 um, y 170.7 to 195.7 um).

::

    power-map: 1195083 instances with power, 1195083 placed
    power-map: 213.4 mW placed on a 5 um grid
    power-map: hottest point x 260 y 75 um, 12.49 mW in 40 um
    power-map: without a macro, x 280 y 75 um, 11.34 mW
    power-map: without a macro, x 30 y 115 um, 9.90 mW
    power-map: without a macro, x 30 y 160 um, 8.17 mW
    power-map: without a macro, x 30 y 70 um, 6.88 mW
    power-map: without a macro, x 290 y 120 um, 6.67 mW
    power-map: keep-out centre x 108 y 183 um, 2.57 mW, 21% of the hottest point

The map does not confirm the keep-out's site. The hottest window lies over the
VCG FIFO memory south-east of the centre, and the hottest points without a
macro north-west of the centre lie beside the three ingress FIFOs at the west
edge, each of which draws about 8 mW in a macro 8.4 um wide. The gap between
the first two north bank pairs, where the keep-out stands, is among the cooler
parts of the slice, because the banks' power is spread over large outlines.

The plan re-places the banks around a new site once the power map moves it.
That has not been done: it changes the floorplan and needs a new layout and a
new sign-off run. The map also depends on the macros' power, which comes from
typical-only views and the limits' estimates.

The script fails on a table without its columns, a line with the wrong number
of fields, or an instance with power and no place; it was run once on a table
with the wrong columns and stopped there.
