Floorplan
=========

The block is one flat rectangle at 1.5:1, with the 16 queue banks in two rows
along the north and south edges, the ingress FIFOs gathered around the
monitor's keep-out north-west of the centre, the distributor's calendar banks
at the east edge and logic in the channels between them. Data enters at the
west, crosses the queue and leaves at the east, next to the SONET mapper. The
floorplan is built by ``flow/floorplan.tcl``, which finds every macro, port
and clock cell by query, so it follows the netlist when the RTL changes.
``make floorplan`` rebuilds it and ``make check-floorplan`` holds the placed
design to it.

Outline
-------

The outline is derived from the synthesized netlist's own area each time the
floorplan is built, at 53% starting utilization and 1.5:1. The script adds up

- the area of every cell of the netlist,
- the growth of each flop into its scan twin, which is swapped in right after
  the floorplan (SDFHx1 is larger than DFFHQNx1),
- the taps and end caps, estimated from the rows and the tap distance,
- the macros at their own area,

and sizes the core so that this sum fills 53% of it. The core height is
rounded to whole rows (0.27 um) and the width to whole sites (0.054 um), and
the die adds the 1.08 um margin on each side. After the macros, taps and scan
flops are in, the script measures the real utilization and stops if it lies
more than 1 point from 53%. The estimate counts one tap a row for each
50 um and two end caps a row, so it misses the end caps where macros cut the
rows, and the real start is a little above 53%.

The die must also stay within 75,000 um2, the slice's share of the four-slice
tiling. Where 53% would need a larger die, the script shrinks the core to the
largest at 1.5:1 that fits, and the start rises above 53%. Release 1.3 is
synthesized at high effort, and its netlist fits at 53%. The table gives the
floorplan of release 1.3's layout (run fast-3).

=======================================  ======================================
Figure                                   Value
=======================================  ======================================
Standard cells after synthesis           83,182 (11,994 um2)
Growth of 18,046 flops into scan flops   1,316 um2
Taps and end caps, estimated             191 um2
Macro area (23 macros)                   25,351 um2
Core at 53%, width by height             331.506 x 221.130 um
Die, with 1.08 um margin                 333.666 x 223.290 um (74,504 um2)
Utilization at the floorplan, measured   53.2%
=======================================  ======================================

Timing and hold repair add cells after the floorplan, so the utilization rises
to 55% after routing in run fast-3 (design area 40,193 um2).

Release 1.2's netlist, whose changes after the freeze added 3.8% of cells,
would have needed a die of 75,349 um2 at 53%. Its die was therefore shrunk to
334.638 x 223.830 um (74,902 um2, core 332.478 x 221.670 um), the outline of
releases 1.0 and 1.1, and it started at 53.5%. On the frozen netlist
(84,777 cells, run fp-1) 53% fitted, with a die of 333.774 x 223.020 um
(74,438 um2) and a measured start of 53.2%.

Regions
-------

The places are those of release 1.3's layout (run fast-3), and they move with
the outline. Its die is 0.972 um narrower and 0.540 um shorter than that of
releases 1.0 to 1.2, so the keep-out and the monitor path lie 0.540 um further
south than in release 1.2, and the calendar banks about 1 um further west.
Releases 1.0 and 1.1 had the macros at release 1.2's places.

==========================  ==================================  =======================================================
Region                      Place (um)                          Contents
==========================  ==================================  =======================================================
Ingress corner              x 13.1 to 55.8, y 108.0 to 171.5    three ingress FIFOs west (R0), east (MY) and south (MY)
                                                                of the keep-out, fabric logic west and south of them
Keep-out                    x 21.9 to 46.9, y 142.1 to 167.1    process and thermal monitor, no cells, rows or M1 to M4
South bank row              x 65.8 to 259.5, y 1.1 to 85.1      banks 0 to 7 in four facing pairs (MY, R0)
North bank row              x 65.8 to 259.5, y 138.2 to top     banks 8 to 15 in four facing pairs (R180, MX)
Pair channels               12 um inside each pair              bank address, write and read registers, hold buffers
Central channel             y 85.1 to 138.2                     write and read buses, scheduler, clock trunk
Descriptor column           x 264.5 to 272.9                    descriptor table (R0) at mid-height, VCG FIFO memory
                                                                (MY) 40 um below it
East edge                   x 315.9 to 332.6                    calendar banks, R0 below and MX above the middle
==========================  ==================================  =======================================================

Every macro has its pins on M4 along its left edge, with the clock pin at the
top end. The orientations follow from that. In each pair the west bank is
mirrored, so that both banks' pins face the shared 12 um channel. The north
row is flipped upside down, so that every bank's clock pin sits at the end
nearest the central channel, where the clock trunk runs. The west ingress
FIFO faces west, towards the fabric logic and pins, and the east and south
ones are mirrored to face east, towards the line side of the ingress and the
queue's write bus, because no pin may face the keep-out. The calendar banks
face west, and the upper one is flipped so that both clock pins sit at the
middle of the east edge, next to the clk_line pin.

The keep-out's west edge lies 12 um of fabric logic and one FIFO width from
the core's west edge, and its top 55 um below the core's top. The west and
east FIFOs stand 0.5 um from its sides, centred on it, and the south FIFO
0.5 um below it. The bank rows start 10 um east of the east FIFO, which leaves
a channel for that FIFO's pins and hold buffers, and the four pairs follow
4 um apart with no gap. The descriptor table stands 5 um east of the bank
rows at mid-height, and the VCG FIFO memory 40 um below it, so that the two
do not share one hot window (section Hot spot and keep-out).

The rows are cut one row beyond the keep-out at its top and bottom. A rail
left on the keep-out's edge would have no via to the straps, because the vias
would fall into the M1 to M4 blockage.

The calendar banks leave a 10 um gap at the middle of the east edge. The
clk_line root mux is fixed in that gap, next to the pin, and the clk_fab root
mux is fixed next to its pin at the middle of the west edge. This keeps the
tree builder from buffering the wire between the pin and the mux.

Hot spot and keep-out
---------------------

The monitor must sit on the slice's hot spot, north-west of the centre. The
macros draw most of the power, and the four register files draw the most for
their size (8 to 9 mW each through 8.36 x 33.6 um, against 7.5 mW through
16.72 x 84 um for a bank). Three of them are the ingress FIFOs, so the
floorplan gathers those three, with the fabric logic that writes them, around
the keep-out, where together they make the hot spot. The fourth, the VCG FIFO
memory, stands apart from the descriptor table and from the other FIFOs.

The power map (``scripts/power_map.py``, run by ``make power-map`` on the
final layout) finds the hot spot as follows:

- each instance's power is the workload's at the typical corner, from the
  instance table that sign-off's power check writes, and each macro gets its
  figure from the limits on top of its own Liberty power;
- a macro's power is spread over its outline in proportion to area, and a
  cell's sits at its origin, on a 5 um grid over the routed DEF;
- the power in a 40 um square window, the keep-out with 7.5 um around it, is
  summed around every grid point, and the hottest point is the centre of the
  hottest window.

The keep-out is on the hot spot when the hottest point lies inside the
keep-out (within 12.5 um of its centre in x and in y) and the keep-out's
centre lies north-west of the die's centre. ``make power-map`` fails
otherwise. It also prints the next hottest point more than one window away,
and, for information, where the hottest point lies with windows of 60, 80 and
100 um. The macros' power views are typical only and their figures come from
the limits, so the map is an estimate. Most of the cluster's power is the
three FIFOs' own, so the result holds while their power stays in proportion
to the VCG FIFO memory's, which has the same view.

The power map of run signoff-12 is taken on release 1.3's routed layout (run
fast-3), with the workload's instance power of that run (208.0 mW at the
faster clock). The hottest point lies at x 35 um, y 150 um (17.62 mW), 0.6 um
east and 4.6 um south of the keep-out's centre, and the keep-out's own window
holds 16.67 mW. The next hottest point more than one window away lies at x
260 um, y 35 um (13.78 mW, 22% below). With windows of 60 to 100 um the
hottest point lies 6 to 26 um east and up to 20 um south of the keep-out's
centre, towards the south FIFO, the east FIFO and the fabric logic, outside
the keep-out. Release 1.2's map (run signoff-10) had the same hottest point
at 16.05 mW.

The routed layout of run pd-final-6, with the keep-out between the first two
north bank pairs, fails the rule: its hottest point lies over the VCG FIFO
memory (12.42 mW at x 260 um, y 70 um), and the keep-out's window holds
2.45 mW (run power-map-2).

Monitor connections
-------------------

The monitor in the keep-out gets eight signal wires and the block's core
supply. Eight covers a serial interface of clock, reset, command and data
out with its valid and alarm flags, and two spare wires. The block's routes
and straps cross the keep-out on M5 and above, so the monitor's wires leave
it through a path that the block keeps free on M5 from the keep-out to the
north edge. M5 is the first layer above the keep-out's open ones, so a wire
reaches it from the monitor by one V4 via inside the keep-out, and it runs
north and south. The north side of the keep-out is the only one without a
FIFO, and the path from it to the north edge (56 um) crosses standard cells
only, which have no M5 shapes. The west edge is nearer (22 um), but the west
FIFO spans the keep-out's whole height, a path west would run on M6 and need
an M5 opening for each of its vias, and it would meet the west pins, which
span the keep-out's height too. Each monitor wire is therefore one straight M5
route, with no via outside the keep-out, and the chip continues it on M5
beyond the north edge.

=================================  ==============================================
Setting (``flow/config.mk``)       Value
=================================  ==============================================
Monitor signal wires               8
Path layer                         M5
Path width                         16 M5 tracks (0.048 um pitch)
Entry into the keep-out            5 um south of its north edge
Clearance from the north pins      10 um
=================================  ==============================================

The floorplan stage derives the path by query, as it derives the keep-out,
once the power grid and the pins are in (``flow/monitor_path.tcl``, which
``flow/floorplan.tcl`` sources):

- it finds the keep-out by its placement blockage and the M5 supply straps
  that cross it,
- it takes the gaps between strap pairs that lie inside the keep-out's x
  range, and chooses the one whose centre is nearest the keep-out's centre
  among those that hold the path with 0.072 um to the straps,
- it centres 16 M5 tracks in that gap and opens the path from 0.084 um west
  of the first track to 0.084 um east of the last,
- it runs the path from 5 um inside the keep-out to the north edge, and stops
  if a block pin on that edge lies within 10 um of it.

The margin of 0.084 um is half a wire and the spacing to a wide shape
(0.072 um). The abstract's obstruction beside the path is such a shape, so a
wire on the outermost track needs that spacing from the path's edge. With the
plain spacing of 0.024 um only the inner 14 tracks could be used. The path
holds the eight wires with a free track between each two (15 tracks), with
one to spare. The chip's M5 tracks must fall on the block's, which they do
when the block's origin lies on the chip's M5 track grid. The die's width
(333.666 um) is 0.018 um more than a whole number of M5 pitches, so a slice
that abuts another is not on the same grid by itself. On a track grid offset
by part of a pitch, 15 of the path's tracks can be used. Design review DR-32
found this for the 0.030 um offset of release 1.2's die.

The floorplan stage then places a routing blockage on M5 over the path.
Placement, the clock tree and routing all respect it, so no wire of the block
enters the path and no net has to be rerouted. The blockage stays in the
layout up to the final stage and marks the path for the views and for the
floorplan check.

==================================  ============================================  ==========
Path in the final layout            Place (um, from the die's south-west corner)  Run
==================================  ============================================  ==========
Gap between the strap pairs         x 34.032 to 39.120                            fast-3
Tracks                              x 36.204 to 36.924, 16 at 0.048 um            fast-3
Opening on M5                       x 36.120 to 37.008, y 162.130 to 223.290      fast-3
Distance to the straps              2.088 um west, 2.112 um east                  fast-3
Nearest north pin                   ``clk_cfg``, 141.7 um east                    fast-3
==================================  ============================================  ==========

Release 1.1 added the path by a metal-only ECO on release 1.0's routed
layout (run eco-path-2), and release 1.2 built it in the floorplan at the same
place. The figures above are those of release 1.3's layout (run fast-3). Its
floorplan log reports the gap, tracks, opening and nearest pin, and its final
floorplan check the distances to the straps. In release 1.2 the opening ran
from y 162.670 to the north edge at 223.830. The north pins (``cfg_*``,
``clk_cfg``, ``rst_cfg_n``) lie east of x = 178 um.

The monitor takes VDD and VSS from the block's M5 straps over the keep-out.
Five pairs cross it, 0.12 um wide at a 5.4 um pitch, VSS to the west of VDD in
each pair, and the abstract shows their pieces over the keep-out as supply pin
shapes. The monitor reaches them from its own M4 supply rails by V4 vias
inside the keep-out, where M1 to M4 are free. Most of the resistance from a
tap to the grid lies in the 0.12 um strap piece and its V5 vias to the four M6
straps that cross the keep-out, so the monitor should tap each of the five
pieces of a rail, under those vias, with several cuts. Its current is not part
of the block's drop analysis. The review estimated about 1.3 ohm a rail for
five such taps, so the monitor should draw at most 5 mA, for 7 mV or 1% of
VDD (design review DR-33).

Pins
----

===========  ==============================================================  ======
Edge         Ports                                                           Layer
===========  ==============================================================  ======
West         ``s_axis_*``, ``fab_credit_*``, ``rst_fab_n``, ``clk_fab`` at    M4
             mid-edge, from 30 um below the middle to 20 um above the
             keep-out
East         ``map_*``, ``rst_line_n``, ``clk_line`` at mid-edge              M4
North        ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``                           M5
South        ``scan_in[*]``, ``scan_out[*]``, ``scan_clk``, ``scan_en``,     M5
             ``test_mode``
===========  ==============================================================  ======

The pins keep 5 um clear of the corners. The supply pins are the M8 and M9
straps, which the chip grid connects to.

Power grid
----------

The grid in ``flow/pdn.tcl`` runs from the M1 and M2 rails to straps on M9.

=====  ========  ========  ==========  ==========================
Layer  Width     Pitch     Direction   Use
=====  ========  ========  ==========  ==========================
M1     0.018     0.54      horizontal  rails along the rows
M2     0.018     0.54      horizontal  rails along the rows
M5     0.12      5.4       vertical    straps, also over the macros
M6     0.288     5.4       horizontal  straps
M7     0.544     5.4       vertical    straps
M8     1.6       10.8      horizontal  straps and supply pins
M9     1.6       10.8      vertical    straps and supply pins
=====  ========  ========  ==========  ==========================

The M5 straps cross the macros and reach their M4 supply pins by vias. The
vias between M6 and M7 are cut at a 0.078 um pitch and those between M8 and M9
at 0.114 um, because the default via arrays break the kit's spacing rules. The
kit gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm a
square for them, or the drop analysis stops. Sign-off takes them at 0.4 ohm a
square, as M7, so the upper straps are dense. At twice these pitches on M7 to M9
the ingress FIFOs at the west edge dropped 2.41% (run record "Power grid pitch
against the static drop"). M8 and M9 carry no signals, and the M7 straps take
about a tenth of its tracks.

Scan
----

Every flop is swapped for the scan flop of the same edge, size and flavour
(DFFHQNx1 to SDFHx1 and so on) right after the floorplan, because ASAP7's
scan flops have no asynchronous pins and the synthesis uses only flops with a
scan twin. After a first global placement the flops are stitched by place into
ten chains.

Each chain stays within one clock domain. Every domain gets one chain, and the
other chains go to the domain with the most flops per chain. The flops of a
domain are ordered by the regional tree that clocks them (the clock gate above
them, or the ungated root) and then by x, and cut into equal parts, one a
chain. A chain therefore runs through one tree's flops before it moves to the
next, and crosses between trees only where its part spans two of them: 4
links in all, against several hundred when the chains were cut by x alone.
In shift the trees' clocks differ by tens of ps, so a link between two trees
is the likeliest to miss hold. Within each tree the chain runs as a
serpentine: the tree's part is cut by x into stripes of equal count, and the
chain runs up one stripe and down the next. For N flops over a width W and a
height H, sqrt(N W / 3 H) stripes give the shortest links, about a third of a
stripe's width in x and H over N / stripes in y each. A chain never ends on a
synchronizer's first stage (a flop fed from a port or from another domain).
Each ``scan_in`` takes the domain that ``SCAN_CHAIN_DOMAINS`` names for it
(the table below), and a domain's chains take its parts in turn.

=======  ========  ==============  ===========
Chains   Domain    Flops           scan_in
=======  ========  ==============  ===========
1        clk_fab   1,111           0
8        clk_line  2,105 or 2,106  1 to 8
1        clk_cfg   92              9
=======  ========  ==============  ===========

The chain lengths are those of release 1.3's layout (run fast-3), and release
1.2's were the same.

Each chain output passes an AND gate with ``scan_en``, so that ``scan_out``
stays low outside shift, as the RTL's tie does. ``scan_en`` gets a buffer tree
from the design repair. Note that the timing repair may put inverters into a
chain, so a shift simulation must follow the polarity of the placed netlist.

Trial clock tree
----------------

A trial tree is built on the first placement to check the insertion budget.
It uses SLVT buffers, keeps the regional gates and root muxes as
instantiated, and prices clock wires on M5. The figures are from run
rtl-cts-trial-3, on the placement of run rtl-flow-3, at the slow corner with
5% derates.

===========  ==================  =========  =========
Clock        Insertion (ps)      Skew (ps)  Limit
===========  ==================  =========  =========
clk_line     357.3 to 373.7      16.4       350, 80
clk_fab      171.7 to 176.9      5.2        350, 80
clk_cfg      224.0 to 224.5      0.5
===========  ==================  =========  =========

The regional gates' clock pins arrive at 128.5 ps (queue), 154.8 ps
(ingress), 182.8 ps (distributor) and 194.8 ps (encapsulator). clk_line is
about 24 ps over its insertion limit. The same tree on earlier versions of
the RTL reached 373 to 417 ps at the far pins (run record "Trial clock tree on
the RTL"), so the tree builder's result moves by some 40 ps with small changes
of the netlist and will not meet the limit alone. The trunk described in the
next section replaces it.

Placed timing
-------------

After placement in run rtl-flow-3, at the slow corner with 5% derates and
the constraints' uncertainty, with ideal clocks and no timing repair:

=========  ==================  =====================================================================
Clock      Worst setup slack   Worst path
=========  ==================  =====================================================================
clk_line   +17.7 ps            ``u_sched.vcg_pointer`` to ``u_sched.search_stale``
clk_fab    +109.4 ps           ``u_ingress_fab.last_grant`` to ``u_ingress_fab.pending_words``
clk_cfg    +1792.2 ps          ``u_regs.u_port.cfg_rdata`` to the ``cfg_rdata`` pins
=========  ==================  =====================================================================

No endpoint fails, and hold is met before the tree (+17.8 ps). The earlier
placements missed clk_line by 143 ps (run rtl-flow-2), mostly on paths from
the distributor's refill state into the encapsulator's context, until the RTL
registered them (run record "Long paths fixed in the RTL").

Clock tree
----------

``flow/cts.tcl`` builds clk_line as a trunk with four regional trees and one
ungated tree below it, and clk_fab and clk_cfg as trees of their own. You
find every cell that it places by query, so the script follows the netlist.

clk_line enters at the middle of the east edge, passes its root mux, and runs
west along the central channel at mid-height. A BUFx16f stands beside the
root mux and a second one at x 188 um. The four regional gates and the
ungated tree's root hang on those two nets. Each gate is placed as far west as
it can go without lengthening any path from the root to its region's sinks,
which puts it at the east end of its region's registers (run fast-3):

==========  ==========  ==============  =============================
Region      Gate at x   Clock pins      Delay buffers before the gate
==========  ==========  ==============  =============================
dist        294 um      5,657           3
ungated     275 um      578             3
encap       188 um      2,745           1
queue       158 um      5,708           0
ingress     152 um      2,155           1
==========  ==========  ==============  =============================

The gates and root muxes are SLVT (ICGx4, AO22x2), and so are the trunk and
tree buffers (BUFx16f, BUFx12f, BUFx8). The delay buffers (BUFx4) bring each
region's latest leaf within 15 ps of the latest region, so that the skew
holds across the whole clock. Each enable register stands beside its gate,
clocked by the ungated tree at the leaf latency, as the plan requires.

Each macro clock pin is taken off its net before the tree is built and is
hung on its own region's register tree afterwards, with a BUFx16f of its own
beside the pin. Where no register leaf lies near a macro, that buffer is fed
by a branch higher up the tree. In run fast-3 these are the read clock of the
west ingress FIFO and the write clocks of the east ingress FIFO and of the VCG
FIFO memory, each fed one level up.

Insertion and skew include every register and macro clock pin. Skew is the
latest late arrival less the earliest early arrival, so it carries the 5%
derates. ``make clock-report CLOCK_DB=build/flow/6_final.odb`` reports them and
fails over 350 ps or 80 ps. The figures below are those of release 1.3's
layout (run fast-3), as its trunk plan reads them.

==================  ==================  ==========  ==========
Clock and corner    Insertion (ps)      Skew (ps)   Limit
==================  ==================  ==========  ==========
clk_line, SS        233.5 to 293.3      59.8        350, 80
clk_line, FF        156.7 to 203.3      46.5        350, 80
clk_fab, SS         111.3 to 142.0      30.7        350, 80
clk_fab, FF         70.8 to 90.8        20.0        350, 80
==================  ==================  ==========  ==========

At SS the latest clk_line pin is the clock of queue bank 0 (293.3 ps) and the
earliest one of the encapsulator's registers (233.5 ps), so the skew margin is
20.2 ps. At FF the latest pin is again bank 0's clock (203.3 ps). Each
region's insertion, its gate and the gate's enable slack are given in section
Trunk plan from the routed layout. The gates cover 96.6% of the clk_line flops
(16,265 of 16,843, run signoff-12). The slowest edge inside the trees is
74.1 ps at SS and 66.0 ps at FF (clock report of run signoff-12).

Checks
------

``make check-floorplan`` reads the floorplan and placed DEF files and the
settings in ``flow/config.mk``, prints each check as it goes and fails on any
miss. It checks the width-to-height ratio, the utilization of cells, taps and
macros at the floorplan (53% within 1 point), the keep-out (25 x 25 um,
north-west of the centre, no cell, row or M1 to M4 supply shape, blockages on
M1 to M4, the three ingress FIFOs beside its west, east and south sides),
every macro's orientation and edge, every signal pin's edge and layer, the
clock pins at mid-edge, the supply pins on M8 and M9, the routing layers, and
the chains (one domain each, every scan flop on a chain, no chain ending on a
synchronizer's first stage, outputs gated and enables from ``scan_en``).
It traces each scan flop's clock through the clock buffers to its regional
gate or root mux and fails when the chains' links between flops of different
trees number more than ``SCAN_TREE_LINKS`` (4), or a flop's tree is unknown.
``make signoff`` runs the same check on the final layout. On the floorplan of
run pd-final-6 it fails (48.9% utilization, the FIFOs apart from the
keep-out).
