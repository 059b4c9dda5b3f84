=====================================
rosendale-gfp interface specification
=====================================

rosendale_gfp takes client frames from the packet buffer on the west edge, returns
credits to it, and answers the SONET mapper's requests on the east edge with 64-bit
beats of GFP-F data. Firmware configures it through a request and acknowledge
register port on the north edge. This document gives what you see at the ports
and registers, fully enough to build a testbench and a reference model from it.
Where two requests can meet on one address or resource, it gives the outcome, or
states that the order is free.

Numbers that are parameters of the design:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - NUM_VCG
     - 16
     - number of VCGs (12 to 20 accepted), numbered 0 to NUM_VCG - 1
   * - MAP_LATENCY
     - 6
     - clk_line cycles from map_req to its answer, at most 8, the same in all states
   * - clients
     - 32
     - client numbers 0 to 31
   * - ring
     - 128 words
     - 16-byte words per client (2 KB)
   * - descriptors
     - 8
     - descriptors per client


Ports
=====

Inputs have a minimum external delay of 0 and the maximum given in the Budget
column, in ns from the mean clock arrival at the block. Outputs have the external
delay given there. Each port is driven by a BUFx2_ASAP7_75t_R and loaded
with 10 fF. These budgets are the specification's limits.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk_line
     - in
     - 1
     -
     -
     - line clock, 1244.16 MHz
   * - rst_line_n
     - in
     - 1
     - async
     - 0.8
     - line reset, active low, at least 16 clk_line cycles
   * - clk_fab
     - in
     - 1
     -
     -
     - fabric clock, 781.25 MHz
   * - rst_fab_n
     - in
     - 1
     - async
     - 0.8
     - fabric reset, active low, at least 16 clk_fab cycles
   * - clk_cfg
     - in
     - 1
     -
     -
     - management clock, 250 MHz
   * - rst_cfg_n
     - in
     - 1
     - async
     - 0.8
     - management reset, active low, at least 8 clk_cfg cycles
   * - scan_clk
     - in
     - 1
     -
     -
     - tester clock, 100 MHz, shift mode only
   * - scan_en
     - in
     - 1
     -
     - static
     - scan shift enable, 0 in func and 1 in shift
   * - test_mode
     - in
     - 1
     -
     - static
     - selects scan_clk at each functional clock root, 0 in func and 1 in shift
   * - scan_in
     - in
     - 10
     - scan_clk
     - in 4.0
     - scan chain inputs
   * - scan_out
     - out
     - 10
     - scan_clk
     - out 4.0
     - scan chain outputs, 0 in the RTL and driven by the stitched chains after
       layout

The reset budget is the bound on the path from the pin to its synchronizer. Each
reset is synchronized to its domain clock, which must run while the reset is
asserted.

Client stream (west)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - s_axis_tvalid
     - in
     - 1
     - clk_fab
     - in 0.576
     - a beat is offered
   * - s_axis_tdata
     - in
     - 128
     - clk_fab
     - in 0.576
     - byte k is tdata[8k+7:8k], and byte 0 is first on the wire
   * - s_axis_tkeep
     - in
     - 16
     - clk_fab
     - in 0.576
     - bit k qualifies byte k
   * - s_axis_tlast
     - in
     - 1
     - clk_fab
     - in 0.576
     - last beat of a frame
   * - s_axis_tuser
     - in
     - 5
     - clk_fab
     - in 0.576
     - client number
   * - s_axis_tready
     - out
     - 1
     - clk_fab
     - out 0.512
     - the block takes the beat, low in reset and while the ingress FIFO is full

Credits (west)
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - fab_credit_valid
     - out
     - 1
     - clk_fab
     - out 0.512
     - one credit event in this cycle
   * - fab_credit_client
     - out
     - 5
     - clk_fab
     - out 0.512
     - client whose credits come back
   * - fab_credit_words
     - out
     - 8
     - clk_fab
     - out 0.512
     - word credits returned, 0 to 128
   * - fab_credit_desc
     - out
     - 1
     - clk_fab
     - out 0.512
     - one descriptor credit returned

Mapper (east)
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - map_req
     - in
     - 1
     - clk_line
     - in 0.360
     - the mapper asks for one beat
   * - map_frame_sync
     - in
     - 1
     - clk_line
     - in 0.360
     - read only with map_req, marks the first beat of a SONET frame
   * - map_data
     - out
     - 64
     - clk_line
     - out 0.400
     - lane i is map_data[8i+7:8i] and carries entry i of the calendar word
   * - map_data_valid
     - out
     - 1
     - clk_line
     - out 0.400
     - high MAP_LATENCY cycles after each answered map_req

Register port (north)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - in 1.6
     - four-phase request level
   * - cfg_we
     - in
     - 1
     - clk_cfg
     - in 1.6
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 16
     - clk_cfg
     - in 1.6
     - byte address of a 32-bit register
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - in 1.6
     - write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - out 1.8
     - four-phase acknowledge level
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - out 1.8
     - read data, valid while cfg_ack is high after a read


Client stream
=============

A beat is taken in each clk_fab cycle in which s_axis_tvalid and s_axis_tready are
both high. The usual AXI4-Stream rules apply. Once you raise tvalid, hold the beat
unchanged until it is taken. The packet buffer sends a beat only when it holds the
credits for it (see Credits).

A frame is the sequence of a client's beats up to and including the beat with tlast.
Beats of different clients may interleave beat by beat, in any pattern. Each client
has one open frame at a time, and the block assembles, checks and drops frames per
client. Interleaving does not change what is sent or the credits returned.

All beats but the last must have all 16 bytes valid (tkeep = 0xFFFF). The last beat
has its valid bytes contiguous from byte 0 (tkeep = 2^n - 1, n = 1 to 16). A frame of
m beats whose last beat has n valid bytes is 16 x (m - 1) + n bytes long. Each beat
takes one word of the client's ring, whatever its tkeep.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - null last beat (tkeep = 0 with tlast) after other beats
     - The null beat is dropped and its word credit is returned at once. The frame
       ends with the previous beat and is sent as 16 x (m - 1) bytes. NULL_BEATS
       counts one.
   * - frame whose only beat is null
     - Nothing is sent. The word credit and the descriptor credit are returned.
       NULL_BEATS counts one, and DISCARDED does not count.
   * - hole (a non-last beat with tkeep not 0xFFFF, or a last beat with tkeep not
       contiguous from byte 0 and not 0)
     - The frame is discarded. The rest of it, up to and including tlast, is
       dropped. All word credits and the descriptor credit of the frame are
       returned. DISCARDED counts one.
   * - hole and then a null last beat
     - Discarded as for a hole. DISCARDED and NULL_BEATS each count one.
   * - frame of 1 to 2,048 bytes
     - Sent intact and in order. Line rate holds from 64 to 1,536 bytes (see the
       design specification, section Rate and credit budgets).
   * - frame of more than 2,048 bytes
     - Not supported. The packet buffer runs out of credits for that client before
       the last beat, and the client stops until rst_fab_n or rst_line_n.

The block does not check that the packet buffer holds a credit for a beat. A beat
sent without one has no defined outcome.


Credits
=======

The packet buffer keeps, for each client, a count of word credits and a count of
descriptor credits. Each beat spends one word credit. The last beat of a frame, and
only that beat, also spends one descriptor credit. A non-last beat may be sent with
word credits alone.

The block returns credits on fab_credit_*, at most one event per clk_fab cycle. An
event names one client and returns fab_credit_words word credits (0 to 128) and, when
fab_credit_desc is 1, one descriptor credit. Each event returns at least one credit.
No event is sent while fab_credit_valid is low, and the packet buffer must accept an
event in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Credit
     - Returned when
   * - word of a frame that is sent
     - the encapsulator reads that ring word, in ring order, a word at a time
   * - descriptor of a frame that is sent
     - the reading of that frame starts
   * - null last beat
     - at once, by the fab side
   * - words and descriptor of a discarded frame
     - when it is discarded, and for dropped beats at once
   * - words and descriptor of an aborted frame
     - when it is aborted, all words at once
   * - credits after a reset
     - see Resets

The order in which events come back, between clients and within one client, is
free. Each credit comes back once. A test should compare sums per client.

Line rate with 1,536-byte frames needs the packet buffer to send a beat within
about 33 ns (26 clk_fab cycles) of the credit event that allows it. The design
specification, section Credits, derives this from the credit loop.

At any time, and for each client, the word credits that the packet buffer holds,
plus the beats it has sent whose credits have not come back, never exceed 128. When
the client has nothing queued in the block and no credit event is pending, the
packet buffer holds 128 word credits for it. The same holds for descriptors with 8.


GFP frame format
================

For a client frame of L bytes, the VCG's byte stream carries L + 12 bytes in this
order (ITU-T G.7041, frame-mapped, linear extension header, no payload FCS):

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Bytes
     - Field
     - Value
     - Treatment
   * - 0 to 1
     - PLI
     - L + 8, most significant byte first
     - XOR with B6 AB
   * - 2 to 3
     - cHEC
     - CRC-16 over bytes 0 to 1 before the XOR
     - XOR with 31 E0
   * - 4 to 5
     - Type
     - 01 01 (PTI 000, PFI 0, EXI 0001 linear, UPI 0x01 frame-mapped Ethernet)
     - scrambled
   * - 6 to 7
     - tHEC
     - CRC-16 over bytes 4 to 5, always 23 10
     - scrambled
   * - 8
     - CID
     - client number
     - scrambled
   * - 9
     - spare
     - 00
     - scrambled
   * - 10 to 11
     - eHEC
     - CRC-16 over bytes 8 to 9
     - scrambled
   * - 12 to L + 11
     - payload
     - client bytes in order, byte 0 of the first beat first
     - scrambled

The CRC-16 has the generator x^16 + x^12 + x^5 + 1, initial value 0 and no final
inversion, and takes each byte most significant bit first. Its value is sent most
significant byte first. An idle frame is 4 bytes, PLI 0 and cHEC 0, and is sent after the
XOR as B6 AB 31 E0.

Example, client 5 with a 64-byte frame:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Before the XOR or scrambler
     - Sent
   * - core header
     - 00 48 C9 CC
     - B6 E3 F8 2C
   * - type and tHEC
     - 01 01 23 10
     - scrambled
   * - extension header
     - 05 00 FF F5
     - scrambled

Each VCG has its own self-synchronous x^43 + 1 scrambler over the payload area only
(bytes 4 to L + 11). With the bits of the area taken most significant bit first,
out[n] = in[n] XOR out[n - 43]. The 43-bit state carries on from one frame to the
next, is held during core headers and idle frames, and is 0 after rst_line_n and
after a flush of the VCG.

A VCG's byte stream is a string of GFP frames and idle frames with nothing between
them. A frame or an idle frame may start at any byte of a beat. When a frame ends,
the next frame starts at once if the scheduler has picked one for the VCG.
Otherwise one idle frame is sent, and the choice is made again at its end.


Scheduling
==========

Each client has a VCG, an enable and a weight in its CLIENT register. The scheduler
picks frames separately for each VCG v. The clients eligible on v are those that
are enabled, have v as their VCG, have a complete frame that has not been picked,
and have no frame picked or in progress on any other VCG.

Each VCG keeps the last client it picked and a count of consecutive picks. If that
client is still eligible and the count is below its weight, it is picked again and
the count rises. Otherwise the first eligible client after it is picked, in rising
order and wrapping from 31 to 0, and the count becomes 1. A weight of 0 counts as 1.
After rst_line_n each VCG's last client is 31, so the first search starts at
client 0, and its count is 0.

A client's frames go out in the order they arrived. The VCG, enable and weight are
read when one of the client's frames is picked. A frame that is picked or in
progress finishes on the VCG it was picked for. A client with a VCG number of
NUM_VCG or more is never picked.


Mapper interface
================

Each cycle with map_req high is one beat. The block answers it MAP_LATENCY cycles
later with map_data_valid high and the beat on map_data. The latency is the same in
all states, enabled or not, in lock or not, and before and after a swap. A cycle
without a request gets no answer, and map_data_valid is then low. The value of
map_data while map_data_valid is low is not defined.

Beat b of a SONET frame, counted from 0 at the beat marked by map_frame_sync, uses
calendar word b mod 192 of the active bank. Lane i of the beat carries entry i of
that word, which is timeslot 8 x (b mod 192) + i. A lane carries the next byte of
VCG v's stream when all of these hold:

- the distributor is enabled (STATUS[3] is 1),
- the entry is assigned to v and v is below NUM_VCG,
- VCG v is ready (its FIFO and window have filled since reset or its last flush),
- the beat is served from the primed calendar read-ahead.

All other lanes carry the fill byte 0x00. Until firmware enables the distributor,
all lanes of all beats carry 0x00, and the far-end GFP receivers stay out of
delineation. The lanes of one VCG in one beat take consecutive bytes of its stream
in lane order, lane 0 first, and the stream continues in the next beat that names
the VCG. A VCG's stream does not advance in a beat that carries its fill.

Frame sync
----------

map_frame_sync is read only in a cycle with map_req. The distributor counts beats
and locks to the frame:

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - State
     - Event
     - Result
   * - HUNT
     - a sync
     - beat 0, go to VERIFY
   * - VERIFY
     - the second sync
     - its distance from the first becomes the spacing S, and it becomes beat 0
   * - VERIFY
     - a later sync at spacing S
     - beat 0, go to LOCK
   * - VERIFY
     - a later sync at another spacing
     - the new distance becomes S, and it becomes beat 0
   * - LOCK
     - a predicted start, S beats after the last
     - beat 0, with or without a sync
   * - LOCK
     - a sync at any other beat
     - ALIGN_ERRORS counts one, beat 0, back to VERIFY with this sync as the first

Out of lock, each sync makes its beat beat 0. After such a realignment, the first
beats that the primed read-ahead cannot serve carry fill in all lanes. A predicted
start in LOCK with no sync is not an error. STATUS[2] is 1 in LOCK. rst_line_n
returns the distributor to HUNT.

Enable and swap
---------------

The enable (CONTROL[0]) and an armed swap are taken only at a predicted frame start
in LOCK. The distributor samples CONTROL[0] at each such start, and STATUS[3] shows
the value in effect. A value written and overwritten between two starts has no
effect. A swap is taken at the first predicted start in LOCK after it is armed,
whether or not the distributor is enabled. From that beat on, the new bank is
active.

A swap taken at a predicted start is contradicted when no sync arrives at that
start, or when a sync arrives at another beat before the next predicted start.
STATUS[4] is then set. The swap stays taken.

Flush
-----

After a swap, the distributor checks over the first full calendar cycle (192 beats)
which VCGs have at least one assigned timeslot. While enabled, it checks each full
cycle. A VCG below NUM_VCG with no timeslot is flushed:

- its frame in progress and its prefetched frame are aborted, and ABORTED counts one
  for each,
- their words and descriptors are freed and their credits returned,
- the clients' busy state is cleared, so they can be picked again,
- the VCG's FIFO and window are emptied, and its context, scrambler included, returns
  to its reset state.

The aborted GFP frame is cut where it stood. If the VCG gets timeslots again, they
carry fill until the VCG is ready, and its stream then starts with idle frames.


Calendar format
===============

Each bank has 192 words of 64 bits. Entry i of word w is bits [8i+7:8i] and
describes timeslot 8w + i.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Entry bits
     - Meaning
   * - 7
     - 1 when the timeslot is assigned
   * - 6 to 5
     - stored and read back, ignored by the distributor
   * - 4 to 0
     - VCG number, and a value of NUM_VCG or more gives fill

An unassigned entry gives fill. Assign the timeslots of a VCG's members in the
order of the VCG's sequence, because the stream fills them in timeslot order within
a beat and from beat to beat. The calendar memories are not reset, and their
contents are undefined after power-up.

Firmware sees each word as two registers. CALb[w].0 holds entries 0 to 3 (bits
[31:0]) and CALb[w].1 holds entries 4 to 7 (bits [63:32]). A write of CALb[w].0 only loads
a holding register in clk_line. A write of CALb[w].1 writes the whole word, with
the written value as the high half and the holding register as the low half. There
is one holding register for both banks and all words, so always write the low half
of a word immediately before its high half. A read of either half returns that half
of the stored word, not the holding register.

The bank that is active, and a bank that is armed to become active, cannot be
accessed. A read of it, or a write of its high half, is refused. The write does
nothing, the read returns 0, and STATUS[5] is set. A write of a low half is never
refused, because it only loads the holding register. After rst_line_n, bank 0 is
active, so you load bank 1, arm a swap to bank 1, and enable the distributor.


Register port
=============

The port uses a four-phase level handshake with one access at a time. The block
performs the access in clk_line, where the registers are.

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - Step
     - Clock edges
     - What happens
   * - 1
     - before edge C0
     - You drive cfg_req high together with cfg_we, cfg_addr and cfg_wdata, and hold
       all four until you see cfg_ack high.
   * - 2
     - clk_cfg edge C0
     - The block registers the request and its fields in clk_cfg.
   * - 3
     - 2 to 3 clk_line edges
     - The request crosses into clk_line through a two-flop synchronizer.
   * - 4
     - next clk_line edge
     - The access is performed and read data are registered. A calendar access
       takes a few more clk_line cycles through the calendar port.
   * - 5
     - next clk_line edge
     - The block's acknowledge level rises.
   * - 6
     - 2 to 3 clk_cfg edges
     - The acknowledge crosses into clk_cfg and cfg_ack rises from a register, with
       cfg_rdata valid for a read.
   * - 7
     - any later edge
     - You drop cfg_req. You may change the other fields from then on.
   * - 8
     - as steps 2 to 6
     - The low request crosses to clk_line, the acknowledge level falls and
       crosses back, and cfg_ack falls. cfg_rdata may then change.
   * - 9
     - any later edge
     - You may raise the next request once you have seen cfg_ack low.

cfg_ack rises on the 3rd to 5th clk_cfg edge after C0, and no later than the 8th.
It falls within 8 clk_cfg edges after the edge that samples cfg_req low. cfg_ack
rises and falls once for each request. cfg_rdata holds its value while cfg_ack is
high and has no meaning for a write.


Register map
============

Registers are 32 bits wide at byte addresses on 4-byte boundaries. Bits not listed
read 0 and ignore writes. An address not listed, including one that is not a
multiple of 4, reads 0 and ignores writes, with the usual acknowledge. Reads have no
side effects, and nothing increments automatically. All registers reset with
rst_line_n, and rst_cfg_n resets only the handshake. The calendar memories are not
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 10 14 10 30

   * - Address
     - Name
     - Access
     - Bits
     - Field
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 31:0
     - id
     - 0x47460001
     - block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0
     - dist_enable
     - 0
     - enable requested, taken at a predicted frame start in LOCK
   * - 0x0008
     - CAL_SWAP
     - RW
     - 0
     - bank
     - 0
     - bank to make active at the next predicted frame start in LOCK, and a read
       gives the last value written
   * - 0x000C
     - STATUS
     - RO
     - 0
     - active_bank
     - 0
     - bank now active
   * -
     -
     -
     - 1
     - swap_armed
     - 0
     - a swap waits for a frame start
   * -
     -
     -
     - 2
     - in_lock
     - 0
     - frame sync in LOCK
   * -
     -
     -
     - 3
     - dist_enabled
     - 0
     - distributor enabled, in effect
   * -
     -
     -
     - 4
     - swap_contradicted
     - 0
     - sticky, a taken swap was contradicted by the next sync
   * -
     -
     -
     - 5
     - access_refused
     - 0
     - sticky, a calendar access to the active or armed bank was refused
   * - 0x0010
     - STATUS_CLEAR
     - WO
     - 0
     - clear
     - 0
     - writing 1 clears STATUS[4] and STATUS[5], writing 0 does nothing, and a read
       returns 0
   * - 0x0014
     - ALIGN_ERRORS
     - RO
     - 15:0
     - count
     - 0
     - syncs at an unpredicted beat while in LOCK
   * - 0x0018
     - DISCARDED
     - RO
     - 15:0
     - count
     - 0
     - frames discarded for a hole in tkeep
   * - 0x001C
     - ABORTED
     - RO
     - 15:0
     - count
     - 0
     - frames aborted when their VCG lost its timeslots
   * - 0x0020
     - NULL_BEATS
     - RO
     - 15:0
     - count
     - 0
     - null last beats dropped
   * - 0x0100 + 4c
     - CLIENT[c], c = 0 to 31
     - RW
     - 4:0
     - vcg
     - 0
     - VCG of client c
   * -
     -
     -
     - 8
     - enable
     - 0
     - client may be picked
   * -
     -
     -
     - 15:12
     - weight
     - 0
     - consecutive picks allowed, 1 to 15, and 0 counts as 1
   * - 0x1000 + 8w
     - CAL0[w].0, w = 0 to 191
     - RW
     - 31:0
     - entries 0 to 3
     - none
     - calendar bank 0, low half of word w
   * - 0x1004 + 8w
     - CAL0[w].1
     - RW
     - 31:0
     - entries 4 to 7
     - none
     - calendar bank 0, high half of word w
   * - 0x2000 + 8w
     - CAL1[w].0
     - RW
     - 31:0
     - entries 0 to 3
     - none
     - calendar bank 1, low half of word w
   * - 0x2004 + 8w
     - CAL1[w].1
     - RW
     - 31:0
     - entries 4 to 7
     - none
     - calendar bank 1, high half of word w

The four counters saturate at 0xFFFF and clear only with rst_line_n. An event counts
one even when another event of the same counter falls in the same cycle. Calendar
addresses for words 192 to 255 (0x1600 to 0x17FF and 0x2600 to 0x27FF) are not
listed, so they read 0 and ignore writes without a refusal.


Resets
======

No port accepts a transfer while the logic behind it is in reset. A reset reaches
the logic two clock edges after its pin, at its start and at its end. The clock of
the domain, and for rst_line_n and rst_fab_n both clk_line and clk_fab, must run
during the reset.

Ports during and after a reset
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Port
     - During the reset
     - First cycles after it
   * - s_axis
     - tready is low while rst_fab_n or rst_line_n is in effect on the fab side. A
       beat that you offer waits.
     - tready rises once both are released, and a beat is taken in the first cycle
       with tready high. After a reset that included rst_fab_n, the packet buffer
       has no credits until the block advertises them.
   * - fab_credit
     - fab_credit_valid is low.
     - Events may start in the first cycle after release.
   * - map
     - Once the reset is in effect, map_req is ignored and map_data_valid is low. A
       request whose answer was not out before that is lost.
     - Counting the first clk_line edge that samples rst_line_n high as edge 1, a
       request sampled on edge 3 or later is answered, with fill (the distributor
       is disabled and in HUNT). Requests on edges 1 and 2 are ignored.
   * - cfg, rst_cfg_n
     - cfg_ack is low and the request waits.
     - A request that is high when the reset ends is taken as a new access.
   * - cfg, rst_line_n
     - The request waits, because the clk_line half is in reset.
     - The access is performed on the reset state of the registers.

An access that meets rst_line_n may be performed before the reset, after it, or both.
A write performed only before it is lost to the reset. A read that was acknowledged
before the reset returns the value from before it. Since every access can be
repeated without harm, write your configuration again after a line reset.

After rst_cfg_n, the master may repeat the access whose acknowledge it lost. The
block performs it again, and the result is the same as one access. Reads have no
side effects. CONTROL, CLIENT and the calendar halves store what is written, and the
holding register keeps its value through rst_cfg_n. A repeated CAL_SWAP write names
a bank that is by then armed or active, and does nothing. A repeated STATUS_CLEAR
clears bits that are already clear.

Credits after resets
--------------------

The packet buffer is reset by rst_fab_n and clears its credit counts with it. The fab
side of the block keeps, for each client, the credits that the packet buffer holds
(credits advertised minus credits spent) and whether a frame is in progress. Both
survive rst_line_n and clear with rst_fab_n.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Reset
     - What the block sends afterwards
     - Credits held once events stop (no traffic)
   * - rst_fab_n alone
     - The line side rewinds each client's write pointer to its last frame
       boundary, discarding partial frames without counting them, and advertises
       each client's free words and free descriptors.
     - 128 words less the words of queued frames, and 8 descriptors less the frames
       queued and not started
   * - rst_line_n alone
     - The fab side drops the rest of each frame in progress, up to and including
       its tlast, and returns its credits at once. It tops each client up to 128
       words and 8 descriptors. Queued frames are lost.
     - 128 and 8
   * - rst_cfg_n alone
     - Nothing beyond the usual returns.
     - unchanged
   * - rst_fab_n and rst_line_n overlapping
     - 128 words and 8 descriptors for each client.
     - 128 and 8
   * - rst_fab_n, then rst_line_n
     - The advertisement, possibly cut short, then the top-up to 128 and 8.
     - 128 and 8
   * - rst_line_n, then rst_fab_n
     - The top-up, possibly cut short, then the advertisement of the free space.
     - as for rst_fab_n alone
   * - any of these with rst_cfg_n
     - as without rst_cfg_n
     - as without rst_cfg_n

Because advertisements and top-ups are computed from the state after the reset, the
invariant of the Credits section holds after any sequence of resets. A descriptor
credit takes one event, so an advertisement of 8 descriptors takes at least 8 events.


Where requests meet
===================

The block judges each register access against the state of the distributor at the
start of the clk_line cycle in which it performs the access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - calendar access to the active bank or the armed bank
     - Refused. A write does nothing, a read returns 0, and STATUS[5] is set.
   * - calendar access while a swap is taken
     - The armed bank is refused from the write that arms it onward. The old active
       bank stays refused until the cycle in which STATUS[1] clears, which comes
       after the distributor's last read of it. No access ever touches a bank that
       the distributor may still read. Wait for STATUS[1] to be 0 before you load
       the new standby bank.
   * - CAL_SWAP write in the cycle a swap is taken
     - Judged against the state before the swap, so it names the active or the
       armed bank and does nothing.
   * - two swaps armed
     - Not possible. With two banks, a second write names the active or the armed
       bank and does nothing. An armed swap cannot be withdrawn, and only rst_line_n
       clears it.
   * - CAL_SWAP write repeated after rst_cfg_n
     - Does nothing, since the bank it names is armed or already active.
   * - STATUS_CLEAR in the cycle a sticky bit is set
     - The bit stays set.
   * - CLIENT[c] write in the cycle a frame of c is picked
     - The pick uses the old value, and the new value applies from the next pick.
   * - client moved, reweighted or disabled while its frame is in progress
     - The frame in progress and a frame already picked finish on the old VCG. No
       other VCG picks the client until both are done. Its next frame is picked with
       the new values. A disabled client keeps its queued frames and their credits.
   * - client moved to a VCG with no timeslot
     - Its next frame is picked on that VCG and aborted by the next flush check.
   * - queue read and write in one bank in one cycle
     - The read wins and the write waits. Only timing changes. If the ingress FIFO
       fills, s_axis_tready drops.
   * - queue read and write of the same ring word
     - Cannot happen. A word's credit returns only after its read data have been
       taken, so a new beat cannot reach the word before the read.
   * - descriptor write and scheduler read in one cycle
     - The read wins and the write waits. The frame becomes eligible one or more
       cycles later, and a client's frames keep their order.
   * - beats of two clients interleaved
     - Allowed in any pattern. Each frame is built from its own client's beats in
       the order they arrive.
   * - two flushes or two aborts in one cycle
     - ABORTED counts each frame.
   * - credit events from several sources for one client
     - Sent one per cycle, in a free order. Each credit comes back once.
   * - null last beat, hole, frame whose only beat is null
     - See Client stream.
   * - access during a reset or in the first cycle after it
     - See Resets, Ports during and after a reset.
   * - access repeated after rst_cfg_n
     - See Resets. The result is that of one access.
   * - credits after each reset and after combinations
     - See Resets, Credits after resets.
