Clock trunk and trees on the RTL
================================

``make cts`` (``flow/cts.tcl``) builds the clock trees on the rtl-flow-3
placement (106,217 instances, clk_line +17.7 ps placed) and repairs setup and
hold at both corners, SS for setup and FF for hold, with the macros' typical
views read at both. The run takes under a minute on 8 cores. The tree is
judged by ``make clock-report`` (``scripts/clock_report.tcl``), one corner a
run, over every register and macro clock pin.

What the script does
--------------------

#. It swaps the four regional ICGs and the three root muxes to SLVT and keeps
   them, with every hand-placed clock cell, under ``set_dont_touch``.
#. It takes the 27 macro clock pins off their nets before the tree.
#. It places each gate on the trunk, at mid-height, as far west as it can go
   without making any root-to-sink path through it longer than the straight
   path to its region's farthest sink. That puts the gates at x 304 (dist),
   241 (encap), 198 (ingress) and 172 um (queue). The ungated registers get a
   root buffer of their own at x 296 um.
#. It builds the trunk from the root mux westward: one BUFx16f beside the
   mux and one at x 241 um, with the other taps on those two nets.
#. It moves each enable register, and the inverter in front of its gate,
   next to the gate.
#. The tree builder builds the four regional trees, the ungated tree, clk_fab
   and clk_cfg below those nets, from SLVT BUFx8, BUFx12f and BUFx16f, with
   clock wires priced on M5.
#. It delays each early region to the latest one with BUFx4 cells in front of
   its gate, until its latest leaf is within 15 ps of the latest region.
#. It hangs every macro clock pin on its region's register tree, each with a
   BUFx16f of its own beside the pin, fed from the input of the nearest
   register leaf. A macro that then comes more than 15 ps after its region's
   registers is fed by a branch buffer one or two levels higher up.
#. It sets ``::clock_tree_built``, reads the SDC again so that the port
   budgets follow the tree, repairs setup (5 ps margin) and hold (10 ps
   margin) and legalizes.

Figures
-------

Late arrivals include the 5% late derate. Skew is the latest late arrival
less the earliest early arrival over every sink of the clock, so it carries
the on-chip variation as well. The trial tree is run rtl-cts-trial-3 on the
same placement. The routed figures are from the extracted final layout (see
the routing record).

==============================  ============  ============  ============
clk_line, slow corner (ps)      Trial tree    This tree     Routed
==============================  ============  ============  ============
Earliest early arrival          308.4         239.4         219.1
Latest late arrival             373.7         308.8         288.0
Skew, late arrivals only        16.4          33.2          35.3
Skew with variation             65.3          69.4          68.9
Clock-pin slew, worst           45.3          39.5          39.6
Clock pins (macros among them)  16,207 (24)   16,207 (24)   16,207 (24)
==============================  ============  ============  ============

===================  ===========  ===========  ==================  ==================
Clock and corner     Insertion    Skew         Insertion, routed   Skew, routed
===================  ===========  ===========  ==================  ==================
clk_line, slow       308.8        69.4         288.0               68.9
clk_line, fast       210.1        51.3         195.1               45.0
clk_fab, slow        155.7        26.9         146.5               25.1
clk_fab, fast        97.5         17.2         92.9                16.5
===================  ===========  ===========  ==================  ==================

Both clocks meet the specification's 350 ps and 80 ps at both corners. The
skew margin at the slow corner is about 11 ps, and half of the skew is the
derate on a 290 ps tree.

Each region's late arrivals at the slow corner, and its gate:

=========  ===========  ===========  ==========  ==========  ================
Region     Sinks        Leaves (ps)  Gate CLK    Gate GCLK   Enable slack
=========  ===========  ===========  ==========  ==========  ================
ungated    578          289.6-293.6
ingress    2,158        275.6-302.1  128.8       149.1       394.4
queue      5,660        278.5-294.8  101.4       125.6       380.6
encap      2,731        293.8-308.8  142.8       172.7       344.0
dist       5,080        286.2-292.9  135.5       157.0       404.9
clk_fab    1,114        149.8-155.7
=========  ===========  ===========  ==========  ==========  ================

At the fast corner the enable slacks are 551.8 (queue), 563.8 (ingress),
542.9 (encap) and 567.4 ps (dist). The gates cover 15,629 of the 16,207
clk_line clock pins (96%).

Timing before and after repair, from the cts stage's own report:

=============  ==================  ==================  ==================  ==================
Corner         Setup before        Hold before         Setup after         Hold after
=============  ==================  ==================  ==================  ==================
slow (SS)      -37.0 ps, 23 ends   -14.5 ps, 122 ends  +23.1 ps            +33.5 ps
fast (FF)      +248.3 ps           -26.0 ps, 2,327     +248.3 ps           +10.1 ps
=============  ==================  ==================  ==================  ==================

The repair inserted 6,347 hold buffers and 1,451 setup buffers, and the area
went from 39,834 to 40,368 um2. The tree added 597 clock cells, 604 SLVT
cells in all (0.6% of the cells).

How the tree got there
----------------------

The first hand trunk put one trunk buffer beside every tap, four stages to
the queue gate, and reached 363 ps at the queue leaves. The path to a queue
flop showed where the time went::

    u_clocks.u_line_mux.u_ao22/Y (AO22x2_ASAP7_75t_SL)   39.4    42.6
    clock_trunk_0/A (BUFx16f_ASAP7_75t_SL)                8.5    51.1
    ...
    u_clocks.u_gate_queue.u_icg/CLK (ICGx4_ASAP7_75t_SL)   0.4   155.3
    clkbuf_2_1_0__019854_/Y (BUFx8_ASAP7_75t_SL)          41.1   258.0
    clkbuf_4_3__f__019854_/Y (BUFx8_ASAP7_75t_SL)         41.3   306.0

The root mux drove 42 um of wire itself, each BUFx16f stage cost about 20 ps
for 40 to 60 um, and the regional trees used BUFx8 on their middle levels at
41 ps a stage. A BUFx16f beside the mux, one trunk stage for every 80 um
instead of one for every tap, and BUFx12f and BUFx16f on the middle levels
brought the queue gate's clock pin from 155 to 101 ps and the latest leaf to
301 ps. The tree builder also delayed some trees by up to 40 ps to spare hold
buffers, which the padding in front of the gates does better, so that option
is off (``tools/tools.mk``).

The macros came next. Hung from the leaf nearest to each pin, the three
ingress FIFOs' read clocks arrived at 313 to 330 ps, because no register leaf
of the ingress region lies within 18 to 72 um of them. Moving their buffers'
inputs up the tree first overshot (the queue banks, which were only a few ps
late, came 50 ps early) and then, with a 15 ps tolerance, put a long wire on
an upper net, whose other leaves came 15 ps later (317 ps at
``u_ingress_line.q_wr_data[30]``). A branch buffer beside the upper driver
keeps that wire off the upper net and gave 275 to 298 ps at the FIFOs.

Moving the enable registers next to their gates first left the inverter in
front of each gate where it was, so the enable crossed the die twice (193 ps
from the register, 214 ps through the inverter, +75 ps of slack at the queue
gate). The inverter now moves with its register. The enable decode then
carries the wire instead, and the two worst setup paths before repair were
``u_queue.low_stage1[0]`` to ``u_clocks.en_queue`` (-37.0 ps) and
``u_dist.u_refill.flushing[11]`` to ``u_clocks.en_dist`` (-18.9 ps), both
mended by the repair.

Seen to fail
------------

``scripts/clock_report.tcl`` was run at the slow corner on the trial tree
(``build/flow/4_cts_trial.odb``) and failed with exit code 1::

    clk_line  slow    16207     24      308.4      357.3      373.7       16.4       65.3       45.3
    clock report: FAIL clk_line insertion 373.7 ps over 350 ps

One of the tree's own builds also failed it, by 0.5 ps of skew (80.5 ps),
before the far macros got their branches. The report fails as well where a
clocked register lies below no tree that it walks, where a clock reaches a pin
that is no clock pin, and where a gate's enable has no timed path.

Not done
--------

- The trunk is priced on M5 and left to the router within the clock layers
  (M4 to M7). The plan's M6 and M7 for the trunk were not forced, and no
  non-default rule was set beyond the tree builder's own.
- The clk_cfg tree (257 ps) was not improved: its root mux stands in the
  middle of the core, 116 um from its pin and 120 um from its registers. It
  has no insertion limit.
- The shift mode was not timed here. Sign-off was not run on this database.
- The slowest edge inside the trees is 87.5 ps, at the input of one queue leaf
  buffer (``clkbuf_leaf_128__019854_``). The SDC sets no clock slew limit, and
  the register clock pins stay under 40 ps.
