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

The block comes in two speed grades that differ only in the frequency of clk_line:
the standard grade at 1244.16 MHz (release 1.2) and the faster grade at 1399.68 MHz
(release 1.3). Where a figure depends on the grade, both are given.

Numbers that are parameters of the design:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - NUM_VCG
     - 12
     - number of VCGs, numbered 0 to NUM_VCG - 1 (12 to 16 work, of which 12 and
       16 are verified, and 12 fits the slice's outline, see the design
       specification, section Number of VCGs)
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
     - line clock, 1399.68 MHz (faster grade; 1244.16 MHz in the standard grade)
   * - rst_line_n
     - in
     - 1
     - async
     - 0.714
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
     - 0.714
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
     - 0.714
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
     - the block takes the beat, low in reset, after a reset until the fab side
       holds every client's free space (see Resets), and while the ingress FIFO
       is full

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
   * - hole (a non-last beat with tkeep not 0xFFFF, tkeep 0 included, or a last
       beat with tkeep not contiguous from byte 0 and not 0)
     - The frame is discarded. The rest of it, up to and including tlast, is
       dropped. All word credits and the descriptor credit of the frame are
       returned. DISCARDED counts one.
   * - hole and then a null last beat
     - Discarded as for a hole. DISCARDED and NULL_BEATS each count one.
   * - frame of 1 to 2,048 bytes
     - Sent intact and in order. Line rate holds from 64 to 1,536 bytes under the
       condition of the Credits section (the design specification, section Frame
       lengths, gives the other lengths).
   * - frame of more than 2,048 bytes
     - Not supported. The packet buffer runs out of credits for that client before
       the last beat, and the client stops until rst_fab_n or rst_line_n.

The block does not check that the packet buffer holds a credit for a beat, apart
from an assertion in simulation. A beat sent without one has no defined outcome.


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
     - after the encapsulator has read the last byte of that ring word, in ring
       order
   * - descriptor of a frame that is sent
     - when the reading of that frame starts
   * - null last beat
     - at once, by the fab side
   * - words and descriptor of a discarded frame
     - when it is discarded, and for dropped beats at once
   * - words and descriptor of a frame aborted in the encapsulator (in
       progress or picked next)
     - when it is aborted, all words at once
   * - words and descriptor of a frame aborted in the VCG's FIFO or window
     - already back, since the encapsulator had read all of it (see Flush)
   * - credits after a reset
     - see Resets

An event carries everything that its client has freed since its last event, so
credits freed one at a time may come back in one event. The order in which events
come back, between clients and within one client, is free. Each credit comes back
once. A test should compare sums per client.

In an otherwise idle block, credits come back within a fixed time. Take a frame of
one beat (1 to 16 bytes) whose client's VCG owns every timeslot. The event that
completes the return of its word credit and its descriptor credit is sampled 20 to
23 clk_fab cycles after the clk_fab edge that takes the beat on s_axis in the faster
grade, and 22 to 24 in the standard grade. Under load,
events also wait for other clients' events and for the VCG's share of the line, and
no bound is given.

Line rate with 1,536-byte frames from one client alone on the whole line needs the
credit loop to close in time. Let d_pb be the packet buffer's time from the clk_fab
edge that launches fab_credit_valid to the clk_fab edge on which the block takes the
beat that the credit allows. Line rate (8.00 bytes of client GFP frames per clk_line
cycle) holds for d_pb up to 17 clk_fab cycles (21.8 ns) in the faster grade and is
lost from 18 cycles on. In the standard grade it holds up to 20 clk_fab cycles
(25.6 ns). The design specification derives the loop in section Credit loop.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Min
     - Max
   * - credit return of a one-beat frame, idle block, clk_fab cycles, faster grade
     - 20
     - 23
   * - credit return of a one-beat frame, idle block, clk_fab cycles, standard grade
     - 22
     - 24
   * - d_pb for line rate, one client with 1,536-byte frames, clk_fab cycles, faster
       grade
     -
     - 17
   * - d_pb for line rate, one client with 1,536-byte frames, clk_fab cycles,
       standard grade
     -
     - 20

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
them. A frame or an idle frame may start at any byte of a beat. The stream is built
in words of 8 bytes. When a frame or an idle frame ends inside a word, the next
frame starts at once if the scheduler has picked one for the VCG by the time that
word is built. Otherwise idle frames fill the rest of the word, the last of them
running into the next word where needed, and the choice is made again where it
ends.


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

On each VCG, a client's frames go out in the order they arrived. After a CLIENT
write moves the client, its frames on the new VCG can leave before those picked for
the old VCG have left it. The VCG, enable and weight are
read when one of the client's frames is picked. A frame that is picked or in
progress finishes on the VCG it was picked for. A client with a VCG number of
NUM_VCG or more is never picked.

A CLIENT write takes effect at one boundary in the client's sequence of frames, at
a point after cfg_req rises and before cfg_ack rises. The client's frames that the
scheduler picked before that point use the old VCG, enable and weight, and all later
frames use the new ones. A frame is picked only after its last beat has been taken
on s_axis and after the frame ahead of it on the same VCG has started, because each
VCG holds at most one picked frame that has not started. A frame whose last beat is
taken after cfg_ack has risen therefore always uses the new settings, while a frame
that was already waiting when cfg_req rose can go either way. The two never mix in
one client's frames: once one of them has used the new settings, all later ones do.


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
  as seen when the calendar word of the beat was read ahead, so a lane turns to
  data at a beat boundary,
- the beat is served from the primed calendar read-ahead (not one of the fill
  beats after a realignment, see Frame sync).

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
     - the second sync after HUNT
     - its distance from the first becomes the spacing S, it becomes beat 0, and
       the read-ahead restarts
   * - VERIFY
     - the second sync after LOCK was lost, at the next predicted start
     - S is measured again without a restart, it becomes beat 0, and LOCK needs
       one more sync at spacing S
   * - VERIFY
     - a later sync at the predicted start, at spacing S
     - beat 0, go to LOCK
   * - VERIFY
     - a sync at another spacing, including one at a predicted start that
       follows a predicted start without a sync
     - its distance from the last sync becomes S, it becomes beat 0, and the
       read-ahead restarts
   * - LOCK
     - a predicted start, S beats after the last
     - beat 0, with or without a sync
   * - LOCK
     - a sync at any other beat
     - ALIGN_ERRORS counts one, beat 0, back to VERIFY with this sync as the first

Once a spacing S has been measured, a frame start is predicted every S beats, in
VERIFY as well as in LOCK, and the prediction is kept when LOCK is lost. A predicted
start in LOCK with no sync is not an error. STATUS[2] is 1 in LOCK. rst_line_n
returns the distributor to HUNT.

A sync that makes its beat beat 0 at a beat that was not predicted, and a sync that
sets a new spacing, restart the calendar read-ahead. That sync beat and the 9 beats
after it (10 beats, RESTART_FILL_BEATS) carry 0x00 in every lane, and no VCG's
stream advances for them. The beat 10 beats after the sync is served again. The
read-ahead starts again at the calendar word of that beat, so the calendar cycle
of a restart is not a full one for the flush rule (see Flush).

The spacing S must be at least 32 beats. Shorter SONET frames are not supported,
and an assertion in the RTL flags them.

Enable and swap
---------------

The enable (CONTROL[0]) and an armed swap act only at a predicted frame start in
LOCK. The distributor decides at the frame start when its read-ahead reads word 0
of that frame, up to 8 beats before that beat is requested, and the change takes
effect with the first beat of that frame. STATUS[1] and STATUS[3] change two
cycles after that beat's map_req. The first frame start at which either can act
is therefore the one after lock is gained. Out of lock, the enable in effect and
an armed swap are kept.

- Enable: at each such frame start, CONTROL[0] is compared with the enable in
  effect. The distributor is turned on only when every VCG is ready, and otherwise
  it waits for a later frame start. It is turned off without condition. STATUS[3]
  shows the value in effect. A value written and overwritten between two starts
  has no effect.
- Swap: the swap is taken at the first such frame start after it is armed,
  whether or not the distributor is enabled, and from that beat on the new bank is
  active. While a swap is armed, every calendar access is refused, so no access
  from the ports delays a swap.
- A realignment between the decision and its beat drops both with the read-ahead.
  The swap stays armed, and both are decided again at a later frame start.

A swap taken at a predicted start is contradicted when no sync arrives at that
start, or when a sync arrives at another beat before the next predicted start.
STATUS[4] is then set. The swap stays taken.

Flush
-----

A VCG loses its timeslots when it is named in one full calendar cycle (words 0 to
191 read in a row from one bank) and not in the next. This is checked at the end of
every full cycle, enabled or not, and a swap is the usual cause. An entry counts
when it is assigned and names a VCG below NUM_VCG, whether or not the VCG is ready.
A VCG that loses its timeslots is flushed at once, one VCG at a time:

- its frame in progress in the encapsulator and its picked next frame are aborted,
- their remaining words and descriptors are freed and their credits returned,
- the clients' busy state is cleared, so they can be picked again,
- the VCG's FIFO and window are emptied, and its context returns to an idle frame
  with a scrambler state of 0.

ABORTED counts every client frame that the flush keeps from being sent whole.
These are the frame in progress, the picked next frame, and every frame whose
last byte had left the encapsulator but had not been sent on map_data when the
flush emptied the FIFO and window. A frame is sent whole when its last byte has
been sent on map_data, in a lane of its VCG with map_data_valid high. One flush
can therefore add more than 2 to ABORTED, and the count is added at once. The
frames that were dropped with the FIFO and window had their credits returned when
the encapsulator read them, so the flush returns no credit for them.

Resets aside, every client frame of at least one byte whose last beat was taken on
s_axis ends in exactly one of four ways:

- it is sent whole on map_data,
- it is counted in DISCARDED,
- it is counted in ABORTED,
- it is still in the block, because its last byte has not yet been sent on
  map_data and no flush has dropped it.

The aborted GFP frame is cut where it stood. If the VCG gets timeslots again, they
carry fill until the VCG is ready, and its stream then starts with an idle frame.
The encapsulator writes one 8-byte word a cycle and each beat takes 8 bytes, so
the VCG's FIFO and window (88 bytes) refill only in cycles that fill lanes or
unassigned timeslots leave free. With every other timeslot carrying data, this
takes from some tens to a few hundred of the VCG's own timeslots, which is about
10 to 25 us for a VCG with one or two timeslots a calendar cycle. No bound is
given.

The flush does not move clients. Move the clients of a VCG to other VCGs before the
swap that removes its timeslots. A client that is still on the VCG is picked again
after the flush, and its frame, and so the client, waits until the VCG has
timeslots again. The same holds for a client moved to a VCG that had no timeslot in
the last full calendar cycle, since no flush is taken for such a VCG.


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
[31:0]) and CALb[w].1 holds entries 4 to 7 (bits [63:32]). A write of CALb[w].0
only loads a holding register in clk_line. A write of CALb[w].1 writes the whole
word, with the written value as the high half and the holding register as the low
half. There is one holding register for both banks and all words, so always write
the low half of a word immediately before its high half. A read of either half
returns that half of the stored word, not the holding register. The holding
register is 0 after rst_line_n, so a high-half write performed after that reset
without a new low-half write stores a low half of 0.

The bank that is active, and a bank that is armed to become active, cannot be
accessed. A read of it, or a write of either half, is refused. A refused write
does nothing (a refused low-half write leaves the holding register unchanged), a
refused read returns 0, and STATUS[5] is set. While a swap is armed, both banks
are refused, because the armed bank is always the inactive one. After rst_line_n,
bank 0 is active, so you load bank 1, arm a swap to bank 1, and enable the
distributor. Both take effect once the distributor is in lock.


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
     - The block registers cfg_req.
   * - 3
     - next clk_cfg edge
     - If the clk_line half is idle, the block copies the fields and raises its
       request level towards clk_line. Otherwise it waits for the clk_line half to
       become idle.
   * - 4
     - 2 to 3 clk_line edges
     - The request crosses into clk_line through a two-flop synchronizer.
   * - 5
     - 3 more clk_line edges
     - The fields are copied and decoded, the access is performed, and the
       acknowledge level rises. A calendar access other than a low-half write
       adds 3 clk_line cycles for a write or a refused access and 4 for a read.
   * - 6
     - 2 to 3 clk_cfg edges, and the next edge
     - The acknowledge crosses into clk_cfg. On the next edge cfg_ack rises from a
       register, with cfg_rdata valid for a read, and the request level towards
       clk_line falls.
   * - 7
     - any later edge
     - You drop cfg_req. You may change the other fields from then on.
   * - 8
     - the edge after the one that samples cfg_req low
     - cfg_ack falls. cfg_rdata may then change.
   * - 9
     - any later edge
     - You may raise the next request once you have seen cfg_ack low. The block
       starts it once the clk_line half has seen its request level fall and has
       returned to idle, which it learns through a second synchronizer.

For a register access, cfg_ack rises on the 4th to 6th clk_cfg edge after C0, and
for a calendar access on the 5th to 7th. A write of CALb[w].0 only loads the
holding register and is acknowledged as a register access, refused or not.
cfg_ack never rises later than the 8th edge unless a reset intervenes or the
previous access still occupies the clk_line half.
cfg_ack rises and falls once for each request. cfg_rdata holds its value while
cfg_ack is high and has no meaning for a write.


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
     - enable requested, taken at a predicted frame start in LOCK (see Enable and
       swap)
   * - 0x0008
     - CAL_SWAP
     - RW
     - 0
     - bank
     - 0
     - bank to make active at the next predicted frame start in LOCK, and a read
       gives the last value written, also after a write that does nothing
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
     - client frames that a flush kept from being sent whole: the frame in
       progress, the picked next frame, and each frame whose last byte was still
       in the VCG's FIFO or window (see Flush)
   * - 0x0020
     - NULL_BEATS
     - RO
     - 15:0
     - count
     - 0
     - null last beats dropped, including one that ends a frame that is being
       dropped after a hole or after rst_line_n alone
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

The four counters saturate at 0xFFFF and clear only with rst_line_n. Every event
is counted. One flush adds all the frames that it aborts in one step, and the sum
saturates at 0xFFFF in the same way. Calendar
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
     - tready rises about 48 ns after both sides have left reset, once the fab
       side holds every client's free space, and a beat is then taken in the
       first cycle with tready high. After a reset that included rst_fab_n, the
       packet buffer has no credits until the block advertises them (see Credits
       after resets).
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
     - The access is performed on the reset state of the registers. A calendar
       high-half write then stores a low half of 0 (see Calendar format).

An access that meets rst_line_n may be performed before the reset, after it, or both.
A write performed only before it is lost to the reset. A read that was acknowledged
before the reset returns the value from before it. Since every access can be
repeated without harm, write your configuration again after a line reset.

After rst_cfg_n, the master may repeat the access whose acknowledge it lost. The
block performs it again, and the result is the same as one access. Reads have no
side effects. CONTROL, CLIENT and the calendar halves store what is written, and the
holding register keeps its value through rst_cfg_n. A repeated CAL_SWAP write names
a bank that is by then armed or active, and does nothing. A repeated STATUS_CLEAR
clears the sticky bits again.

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
       its tlast, and returns its credits at once. A null last beat that ends such
       a frame is counted in NULL_BEATS. The fab side then tops each client up to
       128 words and 8 descriptors. Queued frames are lost.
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
invariant of the Credits section holds after any sequence of resets. The block
reports a client's free space in one event with all its free words and one
descriptor, and each further descriptor in a later event, at most one event a
clk_fab cycle. A client with nothing free gets no event. An advertisement of 8
descriptors therefore takes 8 events, and some events go out when or after
s_axis_tready rises. A client's beats wait for its credits in any case.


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
   * - calendar access in the cycle in which a frame start would take the swap
     - Cannot delay the swap, which is taken at that frame start (see Enable and
       swap).
   * - swap and enable due at the same frame start
     - Both take effect with the same beat.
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
     - The clear wins, and the event of that cycle is not recorded.
   * - CLIENT[c] write while a frame of c is being picked
     - The pick uses the old or the new value, all fields together, and the
       frame finishes on the VCG it was picked for. Every later pick uses the new
       value (section Scheduling).
   * - client moved, reweighted or disabled while its frame is in progress
     - The frame in progress and a frame already picked finish on the old VCG. No
       other VCG picks the client until both are done. Its next frame is picked with
       the new values. A disabled client keeps its queued frames and their credits.
   * - client moved to a VCG with no timeslot
     - Its next frame is picked on that VCG and waits there, with the client, until
       the VCG has timeslots (see Flush).
   * - client left on a VCG that loses its timeslots
     - The flush aborts its frames, but it is picked again on that VCG, and that
       frame and the client wait until the VCG has timeslots (see Flush).
   * - scheduler pick for a VCG that is being flushed
     - Kept as the VCG's next frame after the flush.
   * - queue read and write in one bank in one cycle
     - The read wins and the write waits. Only timing changes. If the ingress FIFO
       fills, s_axis_tready drops.
   * - queue read and write of the same ring word
     - Cannot happen. A word is freed when its read is issued, and a beat sent
       against that credit takes at least 20 clk_line cycles to reach the queue,
       long after the read has left the bank.
   * - descriptor write and scheduler read in one cycle
     - The read wins and the write waits. The frame becomes eligible one or more
       cycles later, and a client's frames keep their order.
   * - beats of two clients interleaved
     - Allowed in any pattern. Each frame is built from its own client's beats in
       the order they arrive.
   * - two VCGs lose their timeslots in one calendar cycle
     - They are flushed one after the other.
   * - one flush aborts two frames
     - ABORTED counts both.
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
