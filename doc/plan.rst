==================================
rosendale-gfp design specification
==================================

The design
==========

rosendale_gfp is the transmit slice of an Ethernet-over-SONET mapper. It takes
client frames from the packet buffer, wraps each in a GFP-F frame with a linear
extension header, and spreads the GFP byte stream of each virtual concatenation
group (VCG) over that group's STS-1 timeslots as the SONET mapper asks for data.
The slice serves 32 clients and NUM_VCG VCGs over 1,536 timeslots, and carries 8
bytes in each clk_line cycle (89.6 Gb/s at 1399.68 MHz) for any mix of VCG sizes.
The block comes in two speed grades with the same RTL: the faster grade runs
clk_line at 1399.68 MHz (release 1.3, which this tree builds), and the standard
grade at 1244.16 MHz (release 1.2).
Four such slices tile the transmit side of the mapper, which is why the outline is
a 1.5:1 rectangle.

Data flows from west to east:

1. Frames arrive on a 128-bit AXI4-Stream in clk_fab, with the client number in
   tuser. Beats of different clients may interleave. They cross into clk_line
   through three two-clock FIFOs.
2. Each client owns a ring of 128 words of 16 bytes (2 KB) in sixteen queue banks,
   and eight entries in a descriptor table. A frame becomes eligible when its last
   word and its descriptor are written (store-and-forward). Credits for words and
   descriptors go back to the packet buffer as the block frees them.
3. A weighted round-robin scheduler picks, for each VCG, the next client frame.
4. The encapsulator reads the frame from the queue, adds the GFP core header,
   payload header and extension header, scrambles the payload area with the VCG's
   x^43 + 1 state, and writes 8 bytes a cycle into per-VCG FIFOs. When a VCG has
   no frame ready, it inserts idle frames.
5. The distributor keeps a small window of bytes for each VCG and, for each 64-bit
   beat that the mapper requests, fills the eight byte lanes from the windows of the
   VCGs that the calendar names for those timeslots. The calendar has two banks,
   one active and one standby, and the banks swap at a SONET frame boundary.

What the ports and registers do, cycle by cycle, is given in the interface
specification. This document gives the structure, the budgets and the layout. The
unit sections below were written from the RTL as built.

Number of VCGs
--------------

The number of VCGs is the top-level parameter NUM_VCG, 12 by default. It was set
after the first synthesis (run record "First synthesis and the number of VCGs"),
which gave 91,651 cells at 16 VCGs and 81,607 at 12. Both lie far above the 50,000
first estimated, so NUM_VCG is 12, the lowest setting that the statement of work
accepts. The RTL was frozen at 84,777 cells (run signoff-2), and the changes of a
review after the freeze (design review DR-22 to DR-25) bring it to 87,726.

The RTL works with settings from 12 to 16, with a FIFO of 8 words for each VCG.
Sign-off and the layout use 12. The block is also built at 16 and run there by
the project's own checks: the top-level testbench's runs at 8 seeds each (with
its calendars spread over 16 VCGs), a flush test with frame ends in a VCG's
window, and synthesis. Settings 13 to 15 are not checked.
Settings from 17 to 20 give each VCG a FIFO of 6 words, which the window model shows
running dry for a VCG that is read in every cycle (section Window size), so they
are not supported as built. Only 12 fits the slice's outline: the die of 12 VCGs
already fills the 75,000 um2 of the four-slice tiling (section Outline), and each
further VCG adds about 3% of area.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 14 16 22 48

   * - Unit (module)
     - Clock
     - Macros
     - Function
   * - ingress_fab
     - fab_root
     - write ports of 3 x fakeregfile_128x64
     - AXI input registers, ingress FIFO write side, per-client frame state and
       credit count held by the packet buffer, credit output
   * - ingress_line
     - gclk_ingress (region 1)
     - read ports of the 3 FIFOs
     - Per-client frame assembly into the rings, hole and null-beat handling,
       descriptor write, credit events
   * - queue
     - gclk_queue (region 2)
     - 16 x fakeram_256x128, 1 x fakeram7_256x32
     - Client rings striped over the banks, descriptor table, read and write
       arbitration
   * - sched
     - gclk_queue (region 2)
     -
     - Weighted round robin per VCG, busy tracking per client
   * - encap
     - gclk_encap (region 3)
     - write port of the VCG FIFO memory (fakeregfile_128x64)
     - GFP headers, HEC, scrambler, idle frames, refill of the VCG FIFOs
   * - distributor
     - gclk_dist (region 4)
     - 2 x fakeram_256x64, read port of the VCG FIFO memory
     - Calendar read-ahead, frame sync and lock, per-VCG windows and refill, lane
       gather, mapper interface
   * - regs
     - cfg_root and line_root
     -
     - Register port handshake, configuration and status registers, calendar access
   * - clocks
     - roots
     -
     - Scan clock muxes, the four regional clock gates, reset synchronizers

Three latencies are fixed, and other units depend on them:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Latency
     - Cycles
     - Defined in
   * - queue read, request to q_rd_data (Q_RD_LATENCY)
     - 4
     - section Read port
   * - map_req to map_data (MAP_LATENCY), the same in every state
     - 6
     - section Request pipeline
   * - VCG FIFO round trip, distributor read to the next read of the refilled word
     - 8
     - section Word pipeline

The statement of work allows a request latency of at most 8 cycles. The FIFO round
trip must not exceed the FIFO depth of 8 words, because a VCG that owns every
timeslot reads its FIFO in every cycle.

Two loops must close in one clk_line cycle. The encapsulator keeps one context per
VCG (frame position, header state, scrambler state) and may serve the same VCG in
consecutive cycles, because one VCG may own every timeslot. The context is read and
written in one stage, so no forwarding is needed. In the distributor, each VCG's
byte pointer advances by the number of lanes that it takes in each beat. The lane
counts come from the calendar read-ahead, so the pointer update is a single add,
and the gather from all windows into eight lanes is spread over the stages that the
fixed latency allows.

A lost encapsulator cycle cannot be made up, because the distributor takes 8 bytes
in each requested beat. The encapsulator therefore does not stall for a context
switch, a frame boundary, a header or a queue read.


Macros
======

The block holds 23 macros. Each is used only through its wrapper, which holds the
enables low while scan_en is high (section Memory wrappers).

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 14 24

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Power (mW each)
     - Use
   * - fakeram_256x128
     - 16
     - 16.72 x 84.0
     - sram_256x128
     - 4.0
     - queue banks, client rings
   * - fakeram7_256x32
     - 1
     - 8.36 x 42.0
     - sram_256x32
     - 1.2
     - descriptor table
   * - fakeregfile_128x64
     - 4
     - 8.36 x 33.6
     - regfile_128x64
     - 2.5
     - three ingress FIFOs, one VCG FIFO memory
   * - fakeram_256x64
     - 2
     - 16.72 x 42.0
     - sram_256x64
     - 2.0
     - calendar banks 0 and 1

The macros cover 25,351 um2 and draw 79.2 mW at the specification's figures. In
each view the signal pins are on M4 along the left edge, with the clock pin at the
top end of that edge, and the supply pins are M4 stripes across the macro. This
fixes the orientations in the floorplan.

Two of the ingress FIFOs hold the two halves of tdata, and the third holds tkeep,
tlast and tuser. The VCG FIFO memory holds a FIFO of 8 words for each VCG (words
8v to 8v + 7 for VCG v, so 96 of its 128 words are used at NUM_VCG = 12). It is
written by the encapsulator and read by the distributor, both in clk_line.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 20 38

   * - Clock
     - Frequency
     - Period (ps)
     - Uncertainty, setup and hold (ps)
     - Source and entry
   * - clk_line
     - 1399.68 MHz (1244.16 MHz in the standard grade)
     - 714.45 (803.7)
     - 25 and 10
     - line clock unit, east edge at mid-height
   * - clk_fab
     - 781.25 MHz
     - 1280
     - 38 and 10
     - packet fabric, west edge at mid-height, asynchronous
   * - clk_cfg
     - 250 MHz
     - 4000
     - 120 and 10
     - management bus, north edge, asynchronous
   * - scan_clk
     - 100 MHz
     - 10000
     - 120 and 10
     - tester, south edge, shift mode only

The three functional clocks are asynchronous to each other. Each crossing goes
through a two-flop synchronizer, single bits and Gray-coded pointers only, and is
bounded by a maximum delay of 0.714 ns with clock latency ignored (0.8 ns in the
standard grade). Data words that
cross (the register request fields, the credit event slots and the FIFO contents)
are held stable by their protocol until the synchronized control arrives. The
ingress section lists its crossings.

The block has two modes.

``func``
   test_mode and scan_en are 0. Each root runs on its own functional clock, and the
   regional gates follow their enables.

``shift``
   test_mode and scan_en are 1. The mux at each root selects scan_clk, the regional
   gates are held open by their test enable, and the macros are disabled. The ten
   scan chains are stitched in the layout flow (section Scan). Each chain stays
   within one clock root, so no lockup latch is needed. Every register takes
   its scan input while scan_en is 1, so the shift constraints drop hold on
   the paths from one register into another's D pin, and ``make
   check-shift-select`` shows the select at 1 on every register under them.
   Paths from the ports into D pins keep their hold check. Capture under scan_clk is no mode of this
   specification, so no mode times it.

Insertion delay must be at most 350 ps and skew at most 80 ps for clk_line and
clk_fab, regional gates and macro clock pins included.


Reset domains
=============

Each reset is asynchronous at its pin. A two-flop synchronizer on the domain clock
turns it into a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The domain clocks must therefore run while a reset is asserted. Both the
start and the end of a reset reach the logic two clock edges after the pin.

While a region's synchronized reset is asserted, its gate enable is forced high, or
the gated flops would not see the edge that resets them (section Gate enables).
Each crossing between clk_fab and clk_line resets on either reset. Each side
synchronizes the other's reset, and both halves stay in reset until both have left
it.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - What sets it
   * - rst_line_n
     - 16 clk_line cycles (12.9 ns)
     - 3 cycles for the synchronizer, the enable register and the gated regions
       (section Reset synchronizers), and 12 cycles (9.6 ns) for the crossing
       pointers to clear on both sides (section Resets of the ingress)
   * - rst_fab_n
     - 16 clk_fab cycles (20.5 ns)
     - 8 cycles (10.2 ns) for the crossing pointers to clear on both sides
   * - rst_cfg_n
     - 8 clk_cfg cycles (32 ns)
     - 3 cycles for the register port, and the time for the line side to see a
       withdrawn request (section Resets and the port)

Each reset alone has this effect:

``rst_line_n``
   Resets everything in clk_line: the line side of the ingress, the rings and
   descriptors (queued frames are lost), the scheduler, the encapsulator with its
   scrambler states, the distributor and all registers. The calendar memories keep
   their contents. The fab side keeps, for each client, the credits that the packet
   buffer holds, drops the rest of each frame that was in progress, and tops each
   client up to 128 words and 8 descriptors.

``rst_fab_n``
   Resets the fab side and both halves of the crossings. The packet buffer clears
   its credit counters with the same reset. The line side rewinds each client's
   write pointer to its last frame boundary, which discards partial frames, and then
   advertises each client's free words and descriptors. Complete frames stay queued
   and are sent as usual, so the VCG streams are not disturbed.

``rst_cfg_n``
   Resets only the register handshake. The configuration and status registers are
   in clk_line and keep their values. No credits are sent.

The interface specification gives the port behaviour during and after each reset,
the credit outcome of each combination, and the first access after a reset.


Rate and credit budgets
=======================

Queue reads
-----------

A frame of L bytes starts on a word boundary in its ring. It needs ceil(L/16)
distinct ring words, and the encapsulator sends it in (L + 12)/8 cycles. The worst
case between 64 and 1,536 bytes is a 65-byte frame, with 5 words in 9.6 cycles, or
0.52 reads a cycle. The read side must therefore read in consecutive cycles, and
a read never waits. A read may fetch a pair of words (word k and k + 1), which uses
two adjacent banks.

Queue writes
------------

The packet buffer delivers at most one 16-byte beat per clk_fab cycle, and each beat
takes one ring word. That is 781.25/1399.68 = 0.56 writes per clk_line cycle at the
most (0.63 in the standard grade). Since word k of a ring is in bank k mod 16, a read and a write seldom meet in
one bank. When they do, the read wins and the write waits in the queue's write
buffer and then in the ingress FIFO. If the FIFO fills, s_axis_tready drops.

Descriptor accesses
-------------------

The descriptor table has one port. Each frame takes one write (after its last word)
and one read (when the scheduler picks it). A 64-byte frame lasts 9.5 cycles on the
line, so two accesses per frame fit easily. The scheduler's read wins, and the write
waits.

Credit budget
-------------

The packet buffer spends one word credit for each beat, whatever its tkeep, and one
descriptor credit for the last beat of a frame only. Word credits come back as the
encapsulator reads ring words, and the descriptor credit comes back when the
reading of its frame starts. Returning words during the frame, not at its end, is
what lets one client keep a VCG busy.

The worst case is one client alone on a VCG that owns the whole line, sending frames
of W words. A frame can complete only after the frame before it has freed its first
2W - 128 words, which leaves 256 - 2W cycles (64 cycles for 1,536-byte frames) for
the loop from a free, through the credit event and the packet buffer, to the new
beat in the queue, and on to the pick of the new frame. Section Credit loop derives
the ingress's share of this loop, and the interface specification, section Credits,
gives what is left to the packet buffer (d_pb) together with the block's pick time
(T_pick). The figures below are the standard grade's. In the faster grade the
crossings, whose time is set by clk_fab, take more of the 64 cycles, and line rate
with 1,536-byte frames from one client alone holds for d_pb up to 17 clk_fab
cycles instead of 20.

Frame lengths
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Client frame length
     - Outcome
   * - 64 to 1,536 bytes
     - Line rate holds while d_pb + T_pick is at most 40 clk_line cycles.
   * - 1 to 63 bytes
     - Carried intact and in order. The descriptor loop holds line rate from about
       30 bytes, and frames of one beat are limited to one every 3 clk_line cycles
       by the ingress. Frames that these limits slow down leave idle frames
       between client frames on their VCG.
   * - 1,537 to 2,048 bytes
     - Carried intact. The loop has 256 - 2W cycles, so line rate holds up to about
       1,840 - 8 T_pick bytes with a packet buffer that answers in one clk_fab
       cycle. Beyond that a client alone on a large VCG leaves idle frames between
       its frames.
   * - over 2,048 bytes
     - Not supported. The last beat would need a 129th word credit, which only the
       reading of that same frame could return, so the client stops until
       rst_fab_n or rst_line_n. The packet buffer must not send such frames.

.. include:: sections/ingress.rst

.. include:: sections/core.rst

.. include:: sections/dist_encap.rst


Clock trunk
===========

clk_line enters at the middle of the east edge, passes its scan mux, and runs west
along the central channel on M6 and M7. The four regional gates sit on the trunk
next to their regions. gclk_dist is near the east edge, gclk_encap east of the bank
rows, gclk_queue in the middle of the central channel and gclk_ingress at its west
end. Each gate is instantiated once, kept from being cloned or resized away, and
together they must cover at least 85% of the clk_line flops. The ungated flops
(section Ungated flops) hang on balanced ungated leaves with the same latency as the
gated leaves, never on the bare trunk.

Repeated RVT wire costs about 0.55 ps/um at the slow corner, against 0.46 in LVT and
0.40 in SLVT. The trunk buffers, muxes and gates are therefore LVT, or SLVT where
the budget needs it.

.. list-table::
   :header-rows: 1
   :widths: 52 18

   * - Insertion delay at the slow corner, to the farthest leaf
     - Budget (ps)
   * - port buffer and scan mux
     - 70
   * - trunk to the farthest gate (about 270 um at 0.46 ps/um)
     - 125
   * - regional gate
     - 40
   * - regional tree to the leaves
     - 100
   * - total, against the limit of 350
     - 335

The margin is 15 ps. The trial trees, which the tree builder made without this
trunk, miss the limit by about 24 ps (section Trial clock tree). The SRAM clock
pins are balanced with the flops of their region, not put on a separate tree.
clk_fab enters mid-west and has a small tree under the same limits. clk_cfg has a
small tree near the north edge.

Trunk plan from the routed layout
---------------------------------

The trunk plan below is generated from the routed layout with its extracted
parasitics by ``make trunk-plan``, which ``make signoff`` runs and which fails
where a figure misses its limit. The figures are those of run fast-3, release
1.3's layout, as the record run signoff-12 read them. Its trunk plan passes
at SS and FF.

.. include:: generated/trunk_plan.rst

The trunk is shorter than budgeted above. It runs about 160 um on M6 from the
root mux to the gates. The queue, ingress and encapsulator gates stand near
the middle of the central channel, and the dist gate east of the descriptor
column. In run fast-3 the dist gate and the ungated root are held back by
three delay buffers each instead of wire, and the encapsulator and ingress
gates by one (section Clock tree). The regional trees then
reach the far sinks, the ingress FIFOs' read clocks in the north-west (about
380 um of route from the clk_line pin in run pd-final-7, release 1.0's
layout). Section Clock tree names the latest pins. In shift the same trees
hang below scan_clk's own path to the root muxes, so the insertion is higher
and the skew, taken without removing the common path's derates, reaches
80.0 ps at SS. The 80 ps limit is judged in func, where the trees carry the
line and fabric clocks.

Gate-enable budget
------------------

A gate samples its enable on the trunk, where the edge arrives about 140 ps before
the leaves (the gate and the regional tree; 140 to 165 ps in the trunk plan). An enable decoded across the block in
the cycle before its use would have to reach the gate that much earlier. Each gated
unit therefore raises its wake a cycle ahead, and the clocks unit registers it on an
ungated leaf next to the gate (section Gate enables).

.. list-table::
   :header-rows: 1
   :widths: 56 22

   * - Gate-enable path at the slow corner
     - Budget (ps)
   * - wake decode into the enable register, between leaves of equal latency
       (period less clock-to-output, setup and uncertainty)
     - about 710
   * - of which a wire across the block
     - about 200
   * - left for the decode logic
     - about 500
   * - enable register to the gate latch, against the edge 140 ps early
     - about 560 slack

The enable slack is reported from the routed database in section Trunk plan from
the routed layout, and sign-off's gating checks time the same paths.

Hold repair
-----------

The flow repairs hold twice, after the tree with the placement's parasitics and
after global routing with the global routes', at SS and FF in both modes. Each
repair keeps a margin over the specification's 10 ps hold uncertainty, because
the detailed routes and sign-off's extraction move each endpoint's slack.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Endpoints
     - Margin (ps)
     - Reason
   * - every endpoint
     - 10
     - a layout repaired to 14 ps read no hold slack under 12.8 ps in sign-off
   * - port paths, in addition
     - 10
     - the flow counts the port budgets from another reference register than
       sign-off, which read the scan inputs up to 18.7 ps worse

The ports' extra margin is applied while the flow reads the constraints
(``read_modes``), which lowers each port's minimum delay for the two repairs
only. The constraint files, the views and sign-off keep the specification's
minimum of 0. Release 1.1 kept 20 ps at every endpoint and inserted 11,317
hold cells.

The SRAM views ask for 50 ps of hold at every input, and a queue bank's write
data register drives its SRAM through one inverter, about 50 ps at FF, so
most SRAM data inputs need padding. Hold repair may use the kit's two largest
delay cells (HB3xp67 and HB4xp67, about 29 and 38 ps at FF) for that, which
give several buffers' delay in one cell, and nothing else uses them. With the
two smaller ones allowed too, one padded input in four took two to four cells
in a row (run record "Power and hold trials"). Clocking the SRAMs ahead of their registers was
tried and broke the 80 ps skew limit, which counts the SRAMs' clock pins (run
record "Hold recovery trials", DR-37).

.. include:: sections/floorplan.rst


Power and IR drop
=================

The standard-cell rails run on M1 and M2 along the rows, and the straps above them
are given in section Power grid. The block's supply pins are on M8 and M9, and they
are the feed points in the drop analysis, as the chip grid will feed them.

Static IR drop must stay within 2% of the supply on each rail (14 mV at 0.7 V), on
VDD and on VSS alike. The analysis takes the workload's power for the cells and the
specification's macro figures on top of the macros' own Liberty power. The fakeram
views are typical only, so every figure that rests on them is an estimate.

On the routed layout of run fp-1 the workload draws 213.8 mW at the typical
corner, most of it in the macros. Each ingress FIFO draws about 8 mW through a
macro 8.4 um wide, and the three stand together around the keep-out, so the
worst drop sits on the south FIFO's supply pins: 1.45% on VDD and 1.53% on
VSS (run fp-1-ir). With the upper straps at twice their present pitch, on the
earlier floorplan, it was 2.41% (section Power grid).

The keep-out for the chip's process and thermal monitor sits on the slice's
hot spot. The floorplan makes the hot spot there by gathering the three
ingress FIFOs around it (section Hot spot and keep-out), and the power map of
the routed layout confirms it: the hottest 40 um window (16.13 mW) is centred
4.4 um from the keep-out's centre, and the next hottest, over the VCG FIFO
memory, holds 12.95 mW (run fp-1). The macros' power views are typical only,
so the map is an estimate.


Sign-off
========

The design is signed off when the installed sign-off command passes in both modes at
the slow and fast corners, and the project's own scripts pass. The specification's
limits are locked in the project's limits file.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Judged by
     - What
   * - sign-off command, function
     - the testbench on the RTL and on both netlists, coverage and mutants
   * - sign-off command, logic
     - the synthesized cell count against the specification's figure of 100,000,
       equivalence of the netlists with each other and with the RTL, structure,
       clock-domain crossings
   * - sign-off command, timing
     - setup, hold and gating slack at both corners in both modes with extracted
       parasitics, the port budgets, clock propagation, slew, capacitance and
       fanout, the SDC against the limits, exceptions and their reasons
   * - sign-off command, layout and decks
     - placement, macros, supply grid, routing, antennas, power on the workload,
       static IR drop, DRC and LVS
   * - sign-off command, goals
     - bench_gfp_bytes_per_cycle at least 7.99 and bench_map_latency_cycles at
       most 8, both from the workload run
   * - project scripts
     - a scan shift simulation through each chain, a four-state simulation in
       which no control output is unknown after each reset, insertion delay (350 ps)
       and skew (80 ps) of clk_line and clk_fab, gate coverage (85%) and
       gate-enable slack, the SLVT share (25% of cells at most), the constant
       request latency, and the trunk plan
   * - CI placed-design check
     - utilization, keep-out, pin sides, macro orientation, scan chains and
       routing layers (section Checks)

The workload run (test=workload) keeps all clients backlogged with frames of mixed
lengths on a calendar with VCGs of unequal size, and prints the bytes of client GFP
frames (idle frames excluded) delivered per clk_line cycle after the pipeline has
filled. The throughput requirement is 8 bytes a cycle.

Release 1.0's sign-off run (run signoff-4, on the routed layout of run
pd-final-7, from a clean checkout with the release bars) passes every check in
both modes at SS, TT and FF, and the project's scripts pass on the same layout.
Release 1.1 adds the monitor path to that layout by a metal-only ECO (section
Monitor connections), and its sign-off runs, signoff-5 with the record and
signoff-6 with the release bars, judge the ECO's layout with its own
configuration, which also holds it to release 1.0's netlist, placement, clock
tree, pins and outline. Release 1.2's layout (run power-5) is judged by the
record run signoff-10 and the release run signoff-11, both with the standard
grade's configuration of their commit, and both pass: every check of the
sign-off command that applies, with the goals of at most 15,200 um2 of cells
and 188.95 mW on the workload, and every project script, with the count of at
most 4,000 hold cells. Release 1.2's first layout (run hold-14) missed the
hold-cell count with 4,080 and the power goal with 188.96 mW in run
signoff-8.

Release 1.3, the faster grade, is judged with ``signoff/rosendale_gfp_fast.toml``,
which includes the faster grade's locked limits and sets the goals of at most
15,600 um2 of cells and 216 mW on the workload. Its record run signoff-12 on
run fast-3's layout passes every check of timing, layout, logic, power and the
goals, and every project script, but the bench fails test=one_vcg and
test=flush at the faster clock, and coverage and mutants cannot run on a bench
with a failing run. These items are open in ``tb/pending``, so release 1.3 is
not signed off at the faster grade. Section Credit budget and the interface
specification, section Credits, give the faster grade's credit figures. The
same layout passes the standard grade's configuration,
``signoff/rosendale_gfp.toml``, with release 1.2's goals, in the record run
signoff-14 and the release run signoff-15, so release 1.3 is signed off at the
standard grade. On the RTL with the ABORTED mend, which gives the same netlist,
the record run signoff-16 at the faster grade repeats signoff-12's verdict and
figures, and the record run signoff-17 and the release run signoff-18 repeat
the standard grade's. With the reference model's checker taking a client's
frames in order on each VCG (interface specification, section Scheduling),
the release run signoff-19 repeats them again. Every run is recorded in
``runs/``.
