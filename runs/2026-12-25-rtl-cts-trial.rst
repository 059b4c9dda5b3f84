Trial clock tree on the RTL
===========================

The trial tree was built on the first placement of the RTL at the slow
corner: clk_line from its root mux, which the floorplan fixes next to the pin
in the gap between the calendar banks at the middle of the east edge; SLVT
buffers (BUFx4, BUFx8, BUFx12 and a BUFx16f root); the four ICGs and the three
root muxes kept as instantiated; clock wires priced on M5; skew bounded at
50 ps.

===========  ======================  ==========  ==============
Clock        Insertion, timer (ps)   Skew (ps)   Tree builder
===========  ======================  ==========  ==============
clk_line     355.7 to 373.2          17.4        339.0 to 355.6
clk_fab      170.2 to 174.9          4.7         162.4 to 166.8
clk_cfg      204.7 to 206.6          1.9         195.3 to 197.1
===========  ======================  ==========  ==============

The timer's figures are late arrivals with the 5% derate, at every register
clock pin of the clock. With the early derate on the earliest pin,
``report_clock_latency`` gives 306.6 to 373.2 ps for clk_line, the latest pin
being a synchronizer's first stage in the ingress line side.

The regional gates' clock pins arrive at 133.1 ps (queue), 133.2 ps
(ingress), 167.1 ps (distributor) and 196.4 ps (encapsulator). The tree
builder added 544 buffers for clk_line, 48 for clk_fab and 7 for clk_cfg, so
599 SLVT cells (0.6% of the cells).

clk_line misses the 350 ps insertion limit by about 23 ps at the far pins,
and meets the 80 ps skew limit. clk_fab meets both. The trunk still has to be
built by hand (buffers on M6 and M7 along the central channel, the gates placed
on it), which the plan's budget counts on.

Three other settings of the tree builder were tried on the same placement, and
each was later at the far pins than its defaults (tree builder's figures):

===========================================  ==================
Setting                                      clk_line (ps)
===========================================  ==================
defaults                                     339.0 to 355.6
sink clusters of 30, 50 um across            348.7 to 366.3
sink clusters of 20, 30 um across            363.0 to 378.8
buffers at most 60 um apart                  440.8 to 453.9
===========================================  ==================

After the tree, clk_line's worst setup slack is -176.5 ps and hold is -17.0 ps
before any repair. The enable registers sit on the balanced leaves, about 260 ps
after their gates' clock pins, as the plan intends.

Later RTL
---------

The same tree was rebuilt twice as the RTL changed (93,096, then 91,384 and
91,651 cells), with the same settings:

==================  ======================  ==============
Synthesized cells   clk_line, timer (ps)    Tree builder
==================  ======================  ==============
93,096              355.7 to 373.2          339.0 to 355.6
91,384              363.1 to 383.5          346.0 to 365.4
91,651              402.1 to 417.1          383.1 to 397.4
==================  ======================  ==============

In the last run the queue's gate clock pin arrives at 129.6 ps and the tree
under it is six buffers deep, to 417 ps at ``u_queue.read_hold``. The tree
builder's result moves by some 40 ps with small changes of the netlist, and it
does not meet 350 ps on its own. clk_fab (172.7 to 177.1 ps, skew 4.4 ps) and
clk_cfg stayed well within their limits.

