==================================
rosendale-gfp design specification
==================================

The design
==========

rosendale_gfp is the transmit slice of an Ethernet-over-SONET mapper. It takes
client frames from the packet buffer, wraps each in a GFP-F frame with a linear
extension header, and spreads the GFP byte stream of each virtual concatenation
group (VCG) over that group's STS-1 timeslots as the SONET mapper asks for data.
The slice serves 32 clients and 16 VCGs over 1,536 timeslots, and carries 8 bytes
in each clk_line cycle (79.6 Gb/s at 1244.16 MHz) for any mix of VCG sizes. Four
such slices tile the transmit side of the mapper, which is why the outline is a
1.5:1 rectangle.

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
   own x^43 + 1 state, and writes 8 bytes a cycle into per-VCG FIFOs. When a VCG has
   no frame ready, it inserts idle frames.
5. The distributor keeps a small window of bytes for each VCG and, for each 64-bit
   beat that the mapper requests, fills the eight byte lanes from the windows of the
   VCGs that the calendar names for those timeslots. The calendar has two banks,
   one active and one standby, and the banks swap at a SONET frame boundary.

The number of VCGs is the parameter NUM_VCG, 16 by default. Values from 12 to 20
are accepted, and the per-VCG FIFO depth is 8 words up to 16 VCGs and 6 words
above. What the ports and registers do, cycle by cycle, is given in the interface
specification. This document gives the structure, the budgets and the layout.

The figures below are derived from the design's rates and the kit's macro views.
Nothing has been synthesized or placed yet, so the die size, the clock budget and
the power figures are estimates until the first runs replace them.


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
   * - dist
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

The pipeline has two fixed latencies that other units depend on. A queue read
returns its data Q_RD_LATENCY cycles after the request (3 cycles). The mapper sees
map_data exactly MAP_LATENCY cycles after map_req (6 cycles, at most 8), the
same number in all states of the distributor.

Two loops must close in one clk_line cycle. The encapsulator keeps one context per
VCG (frame position, header state, scrambler state) and may write the same VCG in
consecutive cycles, because one VCG may own every timeslot. Its context update is
therefore a one-cycle loop with forwarding. In the distributor, each VCG's byte
pointer advances by the number of lanes it takes in each beat, and the lane gather
selects from all the windows into eight lanes. The pointer update is kept in one
cycle, and the gather is spread over the stages that the fixed latency allows.

A lost encapsulator cycle cannot be made up, because the distributor takes 8 bytes
in each requested beat. The encapsulator therefore does not stall for a context
switch, a frame boundary, a header or a queue read.

.. Unit section: ingress (ingress_fab and ingress_line). Merged here.

.. include:: sections/ingress.rst

.. Unit section: queue, scheduler, registers and clocks. Merged here.

.. include:: sections/core.rst

.. Unit section: encapsulator and distributor. Merged here.

.. include:: sections/dist_encap.rst


Macros and wrappers
===================

The block holds 23 macros. Each is used only through its wrapper, which forces
the chip enable and the write and read enables low while scan_en is high. A read
returns data in the cycle after its request. The simulation models of the macros
replace data on a write (the kit's own fakeram models OR it), and return an
unknown value after a cycle without chip enable.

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
tlast and tuser. The VCG FIFO memory holds 8 words for each of the 16 VCGs (words
8v to 8v + 7 for VCG v). It is written by the encapsulator and read by the
distributor, both in clk_line.

The other wrappers are clock_mux (the root scan mux, built from AO22 and inverter
cells because ASAP7 has no MUX2), clock_gate (an ICG with its test enable on
scan_en), reset_sync (two flops on the raw reset pin) and sync_2ff (two flops for
each single-bit or Gray-coded crossing).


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
     - 1244.16 MHz
     - 803.7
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
bounded by a maximum delay of 0.8 ns with clock latency ignored. Data words that
cross (the register request fields and the FIFO contents) are held stable by their
protocol until the synchronized control arrives.

The block has two modes.

``func``
   test_mode and scan_en are 0. Each root runs on its own functional clock, and the
   regional gates follow their enables.

``shift``
   test_mode and scan_en are 1. The mux at each root selects scan_clk, the regional
   gates are held open by their test enable, and the macros are disabled. The ten
   scan chains are stitched in the layout flow. Each chain stays within one clock
   root, so no lockup latch is needed.

Insertion delay is at most 350 ps and skew at most 80 ps for clk_line and clk_fab,
regional gates and macro clock pins included.


Resets
======

Each reset is asynchronous at its pin. A two-flop synchronizer on the domain clock
turns it into a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The domain clocks must therefore run while a reset is asserted. Both the
start and the end of a reset reach the logic two clock edges after the pin.

While a region's synchronized reset is asserted, its gate enable is forced high, or
the gated flops would not see the edge that resets them. Each crossing between
clk_fab and clk_line resets on either reset. Each side synchronizes the other's
reset, and both halves stay in reset until both have left it. While either is
asserted, s_axis_tready and fab_credit_valid are low.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - What it covers
   * - rst_line_n
     - 16 clk_line cycles (12.9 ns)
     - synchronizer, enable register, gate latch and the clk_line pipelines, and
       about 10 clk_fab cycles for the fab half of the crossings
   * - rst_fab_n
     - 16 clk_fab cycles (20.5 ns)
     - synchronizer and the clk_fab pipelines, and about 25 clk_line cycles for
       the line half of the crossings
   * - rst_cfg_n
     - 8 clk_cfg cycles (32 ns)
     - the clk_cfg half of the register handshake, and the return of the clk_line
       half to idle

What each reset does when it is asserted alone:

``rst_line_n``
   Resets everything in clk_line: the line side of the ingress, the rings and
   descriptors (queued frames are lost), the scheduler, the encapsulator with its
   scrambler states, the distributor (back to hunting for frame sync, bank 0 active,
   not enabled, no swap armed) and all registers. The calendar memories keep
   their contents. The fab side keeps, for each client, its frame state and the
   credits that the packet buffer holds. After the reset it drops the rest of each
   frame that was in progress and tops each client up to 128 words and 8
   descriptors.

``rst_fab_n``
   Resets the fab side and both halves of the crossings. The packet buffer clears
   its credit counters with the same reset. The line side rewinds each client's
   write pointer to its last frame boundary, which discards partial frames, and
   then advertises each client's free words and descriptors. Complete frames stay
   queued and are sent as usual, so the VCG streams are not disturbed.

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
takes one ring word. That is 781.25/1244.16 = 0.63 writes per clk_line cycle at the
most. Since word k of a ring is in bank k mod 16, a read and a write seldom meet in
one bank. When they do, the read wins and the write waits in the ingress FIFO. If
the FIFO fills, s_axis_tready drops.

Descriptor table
----------------

The table has one port. Each frame takes one write (when its last beat arrives) and
one read (when the scheduler picks it). A 64-byte frame lasts 9.5 cycles on the
line, so two accesses per frame fit easily. The scheduler's read wins, and the write
waits.

Credits
-------

The packet buffer spends one word credit for each beat, whatever its tkeep, and one
descriptor credit for the last beat of a frame only. Non-last beats need only word
credits. Word credits come back as the encapsulator reads ring words, and the
descriptor credit comes back when the reading of its frame starts. Returning words
during the frame, not at its end, is what lets one client keep a VCG busy.

The worst case is one client alone on a VCG that owns the whole line, sending frames
of W words. The ring holds 128 words. While frame n is read, frame n + 1 has
128 - W free words and must get the other W - (128 - W) from frame n. That last
needed word of frame n is read (2,048 - 16 x W)/8 = 256 - 2W cycles before frame n
ends. For 1,536-byte frames (W = 96) this is 64 cycles. Writing the descriptor,
making the frame eligible, the pick and the first read of frame n + 1 take about 5
of them. The credit loop must therefore close in at most 59 clk_line cycles
(47.4 ns). The loop runs from the free event in clk_line, through the credit
crossing and fab_credit_*, through the packet buffer, and back through s_axis and
the ingress FIFO to the queue write.

The block's own share of the loop is about 18 clk_line cycles (14 ns). The credit
takes about 5 clk_fab cycles to cross and leave, and a beat takes about 2 clk_fab
and 7 clk_line cycles to reach its ring. That leaves the packet buffer about 33 ns (26 clk_fab
cycles) from a credit on fab_credit_* to the beat that uses it. The block's share is
an estimate until the ingress design is timed.

Descriptors do not bind before words do. With 64-byte frames, eight descriptors
cover 76 cycles of reading, and the descriptor loop has about 71 cycles.

Frame lengths
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Client frame length
     - Outcome
   * - 64 to 1,536 bytes
     - Line rate holds, with the credit loop within 59 clk_line cycles.
   * - 1 to 63 bytes
     - Carried intact and in order. The descriptor table, the scheduler and the
       one-beat-per-frame ingress can fall behind, and the VCG then sends idle
       frames between client frames.
   * - 1,537 to 2,048 bytes
     - Carried intact. The credit loop budget shrinks to 256 - 2W - 5 cycles, so a
       client alone on a large VCG may leave idle frames between its frames.
   * - over 2,048 bytes
     - Not supported. The last beat would need a 129th word credit, which only the
       reading of that same frame could return, so the client stops until
       rst_fab_n or rst_line_n. The packet buffer must not send such frames.


Distributor
===========

Windows and refill
------------------

The distributor keeps a window of 3 words (24 bytes) for each VCG and refills one
8-byte word per cycle from the VCG FIFO memory. The calendar is read ahead of the
requests, so the distributor knows, a fixed number of beats in advance, how many
bytes each VCG will take. It refills the VCG whose window would run short first
(earliest deadline first). Over any stretch of beats the line takes at most 8 bytes
a beat, and the refill brings exactly 8, but a VCG that takes a few bytes a beat
holds part of a word. The extra words of the window absorb this for any calendar.
The reference model checks that no window runs dry, adversarial calendars
included, and the distributor section gives the result.

The encapsulator keeps each VCG FIFO full apart from words in flight. In each cycle
it first replaces the word that the distributor read longest ago and that has not
been replaced yet. Otherwise it fills the lowest-numbered VCG whose FIFO has room.
A VCG read in each cycle is thus refilled in read order.

A VCG whose FIFO or window is not full, after reset or after a flush, is not ready.
Its timeslots carry the fill byte 0x00 until it is full again, and its stream then
starts with idle frames.

Frame sync and lock
-------------------

The mapper marks the first beat of each SONET frame with map_frame_sync. The
calendar read-ahead has to know a frame boundary before it arrives, so the
distributor counts beats (request cycles) between syncs and predicts the next
start. It locks after three syncs at two equal spacings S, and then starts a frame
every S beats whether or not a sync comes (flywheel). In lock, a sync at any other
beat counts as an alignment error, realigns the beat count and restarts the
verification. The first syncs after a reset only measure the spacing and are not
counted. After a realignment, beats that the primed read-ahead cannot serve carry
fill, and the windows do not advance for them. The interface specification,
section Frame sync, gives the state rules.

Calendar swap and enable
------------------------

A write to CAL_SWAP names the bank to make active. The swap is armed, and it is
taken at the next predicted frame start in LOCK. A write that names the bank that is
already active, or already armed, does nothing, so at most one swap is armed and a
write repeated after a lost acknowledge is harmless. The enable in CONTROL takes
effect the same way, at a predicted frame start in LOCK.

A swap taken at a predicted start is contradicted if no sync arrives at that start,
or if a sync arrives at another beat before the next predicted start. The
distributor then sets the sticky bit STATUS[4].

When a swap leaves a VCG without a timeslot, that VCG is flushed. Its current and
prefetched frames are aborted and their credits returned, and its FIFO, window and
context return to their reset state. Without the flush, the client whose frame was
in progress could not finish it and would hang.


Clock trunk
===========

clk_line enters at the middle of the east edge, passes its scan mux, and runs west
along the central channel on M6 and M7. The four regional gates sit on the trunk
next to their regions. gclk_dist is near the east edge, gclk_encap east of the bank
rows, gclk_queue in the middle of the central channel and gclk_ingress at its west
end. Each gate is instantiated once, kept from being cloned or resized away, and
together they must cover at least 85% of the clk_line flops. The ungated flops
(enable registers, synchronizers, configuration registers and the east-edge input
registers) hang on balanced ungated leaves with the same latency as the gated
leaves, never on the bare trunk.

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

The margin is 15 ps, so a trial tree is built at the first placement. The north
bank row is flipped so that each bank's clock pin faces the central channel, which
keeps the regional trees short. The SRAM clock pins are balanced with the flops of
their region, not put on a separate tree. clk_fab enters mid-west and has a small
tree under the same limits. clk_cfg has a small tree near the north edge.

Gate enables
------------

A gate samples its enable on the trunk, where the edge arrives about 140 ps before
the leaves (the gate and the regional tree). An enable decoded across the block in the
cycle before its use would have to reach the gate that much earlier. Each gated
unit therefore drives a wake signal two cycles ahead of its work, and the clocks
unit registers it on an ungated leaf next to the gate.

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

A unit's wake is computed from ungated signals or from regions that are running,
goes high at least two cycles before any cycle in which the region has work, and is
held for a few cycles after the last activity. Each unit asserts in simulation that
no work reaches its region while the clock is off. The project's own script reports
the enable slack from the routed database, and sign-off's gating checks time the
same paths.


Floorplan
=========

Die size
--------

The first estimate is 50,000 cells at 0.2 um2 each, which allows for about 8,000
scan flops of 0.36 um2 and about five hold buffers on each of the roughly 3,000 SRAM
inputs. With 10,000 um2 of cells and 25,351 um2 of macros, a utilization of 53%
needs 66,700 um2 of core. At 1.5:1 this gives a core of about 316 x 211 um (width by
height), and the die adds the edge margin that the floorplan section gives. This is
an estimate. The cell count of the first synthesis, hold buffers counted, replaces
it, and the outline is frozen with the RTL.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - west band
     - the three ingress FIFOs, pins facing east, with the clk_fab logic between them
       and the west pins
   * - south bank row
     - eight queue banks flush with the south core edge, in four facing pairs, the
       west bank of each pair MY and the east bank R0
   * - north bank row
     - eight queue banks flush with the north core edge, in four facing pairs, the
       west bank of each pair R180 and the east bank MX, with a widened gap between
       the first and second pairs for the keep-out
   * - pair channels
     - about 12 um between the banks of each pair, holding the banks' address, write
       and read registers and room for hold buffers
   * - central channel
     - about 42 um between the rows, carrying the write bus, the read bus, the
       scheduler and the clock trunk
   * - east of the rows
     - the descriptor table (42 um tall and not rotatable, since its pins are on M4),
       the encapsulator and the VCG FIFO memory
   * - east edge
     - the distributor and both calendar banks, above and below the clock entry,
       next to the mapper pins

With these orientations each bank's pins face its pair channel, and its clock pin
is at the end nearest the central channel. Two rows of 84 um banks and the central
channel fill the 211 um height.

The process and thermal monitor of the chip needs a keep-out of 25 x 25 um, off
center to the north-west, on the slice's hot spot. It sits in the widened gap of the
north row between its first and second pairs, at about x 95 to 120 um and y 150 to
175 um. With banks on both sides, this is the hottest point of the slice that holds
no macro. The first power map confirms the site, and if it does not, the bank pairs
are re-placed around the new site. The keep-out holds no cells, rows or M1 to M4
shapes. Rails and rows are cut around it, and routing crosses it on M5 and above.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 56 10 12

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - s_axis_* (152), fab_credit_* (15), clk_fab and rst_fab_n at mid-edge
     - 169
     - M4
   * - east
     - map_req, map_frame_sync, map_data[63:0], map_data_valid, clk_line and
       rst_line_n at mid-edge
     - 69
     - M4
   * - north
     - cfg_* (83), clk_cfg, rst_cfg_n
     - 85
     - M5
   * - south
     - scan_clk, scan_en, test_mode, scan_in[9:0], scan_out[9:0]
     - 23
     - M5

Signals route on M1 to M7.

.. Floorplan section: coordinates, scripts and checks. Merged here.

.. include:: sections/floorplan.rst


Power grid and IR drop
======================

The standard-cell rails run on M1 and M2 along the rows. Vertical straps on M5 and
horizontal straps on M6 tie them together and cross over the macros, whose M4
supply pins they reach from above. The straps that the chip connects to are on M8
and M9, and the block's supply pins are on M9. These pins are the feed points in
the drop analysis, as the chip grid will feed them.

Static IR drop must stay within 2% of the supply on each rail (14 mV at 0.7 V), on
VDD and on VSS alike. The analysis takes the workload's power for the cells and the
specification's macro figures: 4.0 mW per fakeram_256x128, 2.5 mW per
fakeregfile_128x64, 2.0 mW per fakeram_256x64 and 1.2 mW for fakeram7_256x32, or
79.2 mW in all. The bank rows draw 64 mW of this, which is why the strap pitch is
finest over them. The fakeram views are typical only, so all figures that rest
on them is an estimate.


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
     - the synthesized cell count against the specification's figure of 100,000
       (twice the estimate), equivalence of the netlists with each other and with
       the RTL, structure, clock-domain crossings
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
       routing layers

The workload run keeps all clients backlogged with frames of mixed lengths on a
calendar with VCGs of unequal size, and prints the bytes of client GFP frames
(idle frames excluded) delivered per clk_line cycle after the pipeline has filled.
The throughput requirement is 8 bytes a cycle.
