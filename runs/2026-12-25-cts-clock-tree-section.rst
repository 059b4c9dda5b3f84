Clock tree (text for the floorplan section)
===========================================

This text replaces the "Trial clock tree" part of the floorplan section once
that section is free to edit. The figures are from the routed and extracted
layout of the run records "Clock trunk and trees on the RTL" and "Routing and
final layout of the RTL".

Clock tree
----------

``flow/cts.tcl`` builds clk_line as a trunk with four regional trees and one
ungated tree below it, and clk_fab and clk_cfg as trees of their own. You
find every cell that it places by query, so the script follows the netlist.

clk_line enters at the middle of the east edge, passes its root mux, and runs
west along the central channel at mid-height. A BUFx16f stands beside the
root mux and a second one at x 241 um. The four regional gates and the
ungated tree's root hang on those two nets. Each gate is placed as far west as
it can go without lengthening any path from the root to its region's sinks,
which puts it at the east end of its region's registers:

==========  ==========  ==============  =============================
Region      Gate at x   Clock pins      Delay buffers before the gate
==========  ==========  ==============  =============================
dist        304 um      5,080           3
ungated     296 um      578             1
encap       241 um      2,731           2
ingress     198 um      2,158           1
queue       172 um      5,660           0
==========  ==========  ==============  =============================

The gates and root muxes are SLVT (ICGx4, AO22x2), and so are the trunk and
tree buffers (BUFx16f, BUFx12f, BUFx8). The delay buffers (BUFx4) bring each
region's latest leaf within 15 ps of the latest region, so that the skew
holds across the whole clock. Each enable register stands beside its gate,
clocked by the ungated tree at the leaf latency, as the plan requires.

Each macro clock pin is taken off its net before the tree is built and is
hung on its own region's register tree afterwards, with a BUFx16f of its own
beside the pin. Where no register leaf lies near a macro (the ingress FIFOs'
read clocks), that buffer is fed by a branch one or two levels up the tree.

Insertion and skew include every register and macro clock pin. Skew is the
latest late arrival less the earliest early arrival, so it carries the 5%
derates. ``make clock-report CLOCK_DB=build/flow/6_final.odb`` reports them and
fails over 350 ps or 80 ps.

==================  ==================  ==========  ==========
Clock and corner    Insertion (ps)      Skew (ps)   Limit
==================  ==================  ==========  ==========
clk_line, SS        219.1 to 288.0      68.9        350, 80
clk_line, FF        150.1 to 195.1      45.0        350, 80
clk_fab, SS         121.4 to 146.5      25.1        350, 80
clk_fab, FF         76.5 to 92.9        16.5        350, 80
==================  ==================  ==========  ==========

Each region's insertion and its gate at the slow corner:

==========  ==================  ==========  ====================
Region      Leaves (ps)         Gate CLK    Enable setup slack
==========  ==================  ==========  ====================
ingress     252.7 to 285.1      119.0       416.0 ps
queue       257.5 to 277.1      92.8        395.4 ps
encap       276.2 to 288.0      134.8       387.4 ps
dist        275.6 to 284.1      129.9       420.7 ps
ungated     265.5 to 275.8
==========  ==================  ==========  ====================

At the fast corner the enable slacks are 562.0 ps (queue) to 578.8 ps (dist).
The gates cover 96% of the clk_line clock pins. The register clock pins'
slew is at most 39.6 ps at SS.
