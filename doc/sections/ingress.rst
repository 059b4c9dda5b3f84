Ingress
=======

The ingress takes client frames from the packet buffer on clk_fab, passes them
through three two-clock FIFOs into clk_line, and writes them word by word into
the client rings of the queue. It returns word and descriptor credits to the
packet buffer as the queue frees them. It has two halves. ``ingress_fab`` runs
on ``fab_root``. ``ingress_line`` runs on ``gclk_ingress`` (region 1), with a
few flops on ``line_root``. The three ``regfile_128x64`` wrappers are
instantiated in the top, with their write ports on the fabric half and their
read ports on the line half.

Data path
---------

The fabric half registers every beat that it takes (tvalid and tready both high)
and writes it into the FIFOs in the next cycle. Two FIFOs hold the low and high
64 bits of tdata. The third holds the side word below, and its bits 63 to 22 are
written as 0.

=========  =============  ===========================================
Bits       Field          Meaning
=========  =============  ===========================================
15:0       tkeep          as received
16         tlast          as received
21:17      tuser          client number
=========  =============  ===========================================

The write pointer (8 bits, 7 address bits and a wrap bit) goes to the line
half in Gray code. The line half compares it with its own read pointer on the
ungated clock, then reads the FIFOs through four registered stages:

#. The synchronized write pointer is converted to binary.
#. The read address and enable are registered at the macro pins.
#. The macro reads. Read data appears in the next cycle.
#. The beat register captures the data.

A beat that finds the beat register full is not kept. The read is issued again
from the first entry that has not been taken, so the FIFO keeps reading ahead
without a skid buffer. The read pointer goes back to clk_fab only for entries
that the beat register has taken.

In the beat register the client's ring state is looked up (frame start, beat
count and descriptor index), the beat is classified, and the ring word is
computed as frame start plus beat count. The beat then moves to the queue port,
which has an output register and one skid register. The beat moves on
registered state alone, so q_wr_ready only steers these two registers. A last
beat also waits until the previous descriptor has left, and a hole waits until
the previous discard event has been pushed.

The descriptor of a frame is offered no earlier than one cycle after its last
word has been written. A count of the words still ahead of it (0 to 2) holds it
back, so a frame never becomes eligible while its last word waits for a bank.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Latency
   * - beat taken on s_axis to q_wr_valid
     - 1 clk_fab cycle, then 6 or 7 clk_line edges (6.1 to 6.9 ns). Add 2
       clk_line cycles when region 1 was stopped.
   * - last word accepted (q_wr_valid and q_wr_ready) to q_desc_wr_valid
     - 1 clk_line cycle. A null last beat with no word waiting gives the
       descriptor in the cycle after the beat moves.
   * - free_valid, frame_start_valid or abort_desc_valid sampled to
       fab_credit_valid
     - 3 clk_line edges, up to 1 clk_fab cycle to meet the clk_fab edge, then 5
       clk_fab edges (8.8 to 10.1 ns). Waiting clients add to this (see Credit
       loop).
   * - reset released to s_axis_tready high
     - about 48 ns, while 32 absolute events cross (see Resets)

The ingress moves one beat per clk_line cycle, but a last beat no sooner than
3 clk_line cycles after the previous last beat. clk_fab delivers one beat every 1.59 clk_line
cycles, so the FIFO runs nearly empty unless the queue port stalls.

Ports of ingress_fab
--------------------

All ports are on ``fab_root`` unless noted.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - fab_root
   * - fab_rst_n, line_rst_in_fab_n
     - in
     - 1
     - synchronized resets from the clocks unit
   * - s_axis_tvalid, s_axis_tdata, s_axis_tkeep, s_axis_tlast, s_axis_tuser
     - in
     - 1, 128, 16, 1, 5
     - client stream, registered at the port
   * - s_axis_tready
     - out
     - 1
     - from a register
   * - fab_credit_valid, fab_credit_client, fab_credit_words, fab_credit_desc
     - out
     - 1, 5, 8, 1
     - credit events, from registers
   * - fifo_write_enable, fifo_write_address
     - out
     - 1, 7
     - write port of all three FIFOs (we, waddr)
   * - fifo_write_low, fifo_write_high, fifo_write_side
     - out
     - 64 each
     - wdata of the three FIFOs
   * - fifo_write_gray
     - out
     - 8
     - FIFO write pointer, Gray, to ingress_line
   * - fifo_read_gray
     - in
     - 8
     - FIFO read pointer from ingress_line, clk_line
   * - credit_slots
     - in
     - 72
     - the four credit event slots, clk_line flops in ingress_line
   * - credit_write_gray
     - in
     - 3
     - credit write pointer from ingress_line, clk_line
   * - credit_read_gray
     - out
     - 3
     - credit read pointer, Gray, to ingress_line

Ports of ingress_line
---------------------

All ports are on ``gclk_ingress`` unless noted.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - gclk_ingress
   * - clk_ungated
     - in
     - 1
     - line_root, for the synchronizers and the wake logic
   * - line_rst_n, fab_rst_in_line_n
     - in
     - 1
     - synchronized resets from the clocks unit
   * - fifo_read_enable, fifo_read_address
     - out
     - 1, 7
     - read port of all three FIFOs (re, raddr), from registers
   * - fifo_read_low, fifo_read_high
     - in
     - 64 each
     - rdata of the two data FIFOs
   * - fifo_read_side
     - in
     - 22
     - rdata bits 21 to 0 of the side FIFO
   * - fifo_write_gray
     - in
     - 8
     - from ingress_fab, clk_fab
   * - fifo_read_gray
     - out
     - 8
     - to ingress_fab
   * - credit_slots, credit_write_gray
     - out
     - 72, 3
     - credit event slots and write pointer, to ingress_fab
   * - credit_read_gray
     - in
     - 3
     - from ingress_fab, clk_fab
   * - q_wr_valid, q_wr_client, q_wr_word, q_wr_data, q_wr_ready
     - out, in
     - 1, 5, 7, 128, 1
     - queue word write
   * - q_desc_wr_valid, q_desc_wr_client, q_desc_wr_index, q_desc_wr_data,
       q_desc_wr_ready
     - out, in
     - 1, 5, 3, 32, 1
     - descriptor write
   * - free_valid, free_client, free_words
     - in
     - 1, 5, 8
     - ring words released by the encapsulator, in ring order
   * - frame_start_valid, frame_start_client
     - in
     - 1, 5
     - reading of a frame starts, its descriptor is free
   * - abort_desc_valid, abort_desc_client
     - in
     - 1, 5
     - descriptor of an aborted frame that never started
   * - discarded_frames, null_beats
     - out
     - 16 each
     - DISCARDED and NULL_BEATS, saturating
   * - beat_waiting
     - out
     - 1
     - the beat register holds a beat, a queue write may follow in the next
       cycle (region 2 wake)
   * - gate_enable
     - in
     - 1
     - region 1 gate enable from the clocks unit, used in assertions
   * - wake
     - out
     - 1
     - region 1 wake, to the clocks unit

Clock crossings
---------------

Each crossing has a set_max_delay of 0.714 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Signal
     - From
     - To
     - Scheme
   * - fifo_write_gray
     - clk_fab
     - clk_line
     - synchronizer, sync_2ff on line_root
   * - fifo_read_gray
     - clk_line
     - clk_fab
     - synchronizer, sync_2ff on fab_root
   * - credit_write_gray
     - clk_line
     - clk_fab
     - synchronizer, sync_2ff on fab_root
   * - credit_read_gray
     - clk_fab
     - clk_line
     - synchronizer, sync_2ff on line_root
   * - credit_slots
     - clk_line
     - clk_fab
     - qualified. The event register loads a slot only when the synchronized
       credit_write_gray shows it filled, and the fabric read pointer selects it.
   * - FIFO words
     - clk_fab
     - clk_line
     - qualified, inside the regfile macros, read only below the synchronized
       write pointer

Every pointer that crosses comes straight from a register and changes by one
Gray step per cycle. When a crossing reset starts, each Gray register keeps its
value for two cycles of its own clock and clears on the third, while the
binary pointers behind it clear at once. The far side has entered its own reset
by then, so it never acts on a pointer that jumps by more than one step.

Frames per client
-----------------

Each client has one open frame at a time, and beats of different clients may
interleave in any pattern. The fabric half keeps an in-frame bit and a drop bit
per client. The line half keeps the frame start, the beat count and the
descriptor index per client. Each beat takes one ring word and one word credit,
whatever its tkeep.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What the ingress does
   * - normal frame of m beats
     - The words go to ring words start to start + m - 1. The descriptor holds
       16 (m - 1) + n bytes, m words and the start word, where n is the number
       of kept bytes in the last beat. The frame start then advances by m.
   * - null last beat (tkeep 0 with tlast) after other beats
     - The fabric half returns its word credit at once. The line half counts
       NULL_BEATS, writes no word, and commits the frame as 16 (m - 1) bytes in
       m - 1 words.
   * - frame whose only beat is null
     - The fabric half returns the word and the descriptor credit at once. The
       line half counts NULL_BEATS and writes nothing.
   * - hole in a non-last beat (tkeep not 0xFFFF)
     - The fabric half writes the beat, then drops the rest of the frame up to
       and including tlast and returns each dropped beat's credits at once (the
       word, and the descriptor with tlast). At the hole the line half rewinds
       the frame, counts DISCARDED and returns the words of the frame so far,
       the hole included.
   * - hole in the last beat (tkeep not contiguous from byte 0 and not 0)
     - The line half rewinds the frame, counts DISCARDED and returns all its
       words and its descriptor.
   * - hole, then a null last beat
     - As for a hole. The fabric half still writes the dropped null beat, so
       NULL_BEATS counts it as well.
   * - frame of more than 128 beats (2,048 bytes)
     - Not supported. The packet buffer runs out of word credits before tlast
       and the client stops. A reset that includes rst_fab_n or rst_line_n
       clears it. An assertion flags a 128th beat without tlast.

A beat with tkeep 0 and no tlast is a hole. A discarded frame writes no
descriptor and leaves no word in the ring.

Credits
-------

The packet buffer holds word and descriptor credits per client. It spends a
word credit with every beat and a descriptor credit with every last beat. The
block sends each credit back exactly once.

The fabric half keeps two counts per client, for words (0 to 128) and for
descriptors (0 to 8):

* given, the credits that the packet buffer holds plus those waiting to go back
  to it, and
* pending, the credits waiting to go back.

A beat that stays in the block lowers given. A beat that the fabric half drops
itself (a null beat, or a beat in drop mode) moves its credit from given to
pending. A credit event from the line half adds to both. A grant sends the
whole pending word count and one pending descriptor, and lowers pending only.
The packet buffer therefore holds given less pending.

The credit port sends at most one event per clk_fab cycle. A round robin over
the clients with a pending credit picks the client, starting after the last
client served. The request vector is registered, so the client served in the
previous cycle sits out one cycle. Each event carries at least one credit.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Value
   * - fab_credit_client
     - client served
   * - fab_credit_words
     - its whole pending word count, 0 to 128
   * - fab_credit_desc
     - 1 when it has a pending descriptor, so a client with n pending
       descriptors needs n events

The line half keeps per client the ring free pointer, which free_valid
advances by free_words, and the count of freed descriptors, which
frame_start_valid and abort_desc_valid advance. A reported copy of each
records what has gone to the fabric half. A dirty bit marks a client with
something new. A round robin over dirty clients pushes one report at a time
into a four-entry flop FIFO, carrying the differences since the last report.
A discard event has priority over reports, so a hole never waits behind them.

=========  ============  =============================================
Bits       Field         Meaning
=========  ============  =============================================
17         absolute      1 for the first report of a client after a
                         crossing reset
16:12      client        client number
11:4       words         word credits, 0 to 128
3:0        desc          descriptor credits, 0 to 8
=========  ============  =============================================

An absolute event carries the client's free space, 128 less the committed
words and 8 less the queued descriptors. The fabric half then sets pending to
the free space less what the packet buffer holds. It keeps s_axis_tready low
after a crossing reset until it has received all 32 absolute events.

The credit FIFO carries about one event every 2 clk_line cycles. Each report
carries everything that its client has freed since the last one, so a client
whose report waits loses no credit, only time.

Credit loop
-----------

T_loop is the time from a free on free_valid, through the credit event and the
packet buffer, to q_wr_valid for the beat sent against that credit. With no
other client waiting it is the sum of

* 8.8 to 10.1 ns from the edge that samples free_valid to fab_credit_valid,
* d_pb, the packet buffer's time from fab_credit_valid to the clk_fab edge that
  takes the beat (at least 1 clk_fab cycle), and
* 6.1 to 6.9 ns from that edge to q_wr_valid.

That is at most 17.8 ns (22.1 clk_line cycles) plus d_pb, counted from the
cycle in which free_valid is high. Each other client whose report waits adds
up to one credit FIFO slot (about 2 clk_line cycles) on the line side and one
clk_fab cycle at the credit port, once per round.

For one client streaming alone on one VCG at line rate, the encapsulator frees
one ring word every 2 clk_line cycles, plus 1.5 cycles of header per frame. A
frame of W words (W above 64) can complete only after the frame before it has
freed its first 2W - 128 words. Line rate therefore needs

  T_loop + 1 + T_pick <= 256 - 2W   (clk_line cycles)

where 1 is the descriptor's cycle behind its last word and T_pick is the time
that the queue, scheduler and encapsulator need from the descriptor write to
the start of the frame. For 1,536-byte frames (W = 96) the right side is 64
cycles. The ingress takes 22.1 of them, so

  d_pb + T_pick <= 40.9 clk_line cycles (32.9 ns).

The testbench measures the loop as built. With one client alone on the whole
line and 1,536-byte frames, line rate holds while the packet buffer answers
within d_pb = 20 clk_fab cycles (25.6 ns, 31.8 clk_line cycles) and is lost
from 21 cycles on (test=one_vcg), so T_pick is about 9 clk_line cycles. The
interface specification gives 20 cycles as the packet buffer's bound.

The figures above are the standard grade's. In the faster grade the loop still
has 64 clk_line cycles, but the crossings keep their time in clk_fab cycles
and take more of them, so the packet buffer's share shrinks. Line rate holds
while d_pb is at most 17 clk_fab cycles (21.8 ns, 30.4 clk_line cycles) and is
lost from 18 on (7.960 bytes a cycle at 18 and 7.784 at 20, test=one_vcg at
714.45 ps with ``+d_pb``). 65-byte frames from one client whose credits are
used 18 clk_fab cycles late, which the standard grade carries at line rate,
give 7.495 bytes a cycle. The testbench holds both cases to the standard
grade's figures, so test=one_vcg fails in the faster grade (``tb/pending``).

If the packet buffer answers within one clk_fab cycle, line rate holds up to
about 1,840 - 8 T_pick bytes (1,744 bytes for T_pick = 12). Frames of 1,024
bytes and less never wait for word credits, because two of them fit in a ring.

Short frames are limited by the 8 descriptor credits. The descriptor of frame f
comes back when frame f starts, and frame f + 8 must be eligible 8 frames
later. With L in bytes, line rate needs

  T_loop + 1.59 (W - 1) + 1 + T_pick <= L + 12   (clk_line cycles)

which holds from about 30 bytes for T_pick = 12 and a one-cycle packet buffer.
Frames of one beat are also limited to one every 3 clk_line cycles by the
ingress. Frames from 64 to 1,536 bytes run at line rate whenever
d_pb + T_pick is at most 40 clk_line cycles. Shorter frames are carried
intact but may lose rate.

Region gating
-------------

``wake`` is the OR of three terms:

* a flop on ``clk_ungated`` that compares the synchronized FIFO write pointer
  with the read pointer,
* a busy flag from region 1, and
* a hold of three ``clk_ungated`` cycles after either of them.

Busy is high while the queue holds committed words or descriptors of any
client, while any report or discard is waiting, and while any pipeline
register, output register, descriptor or input register of the region holds
something. Frees, frame starts and aborts only concern queued frames, so none
can arrive while busy has been low for the hold time. A new beat wakes the
region through the FIFO compare, and the beat waits in the FIFO meanwhile.

An assertion on ``clk_ungated`` rebuilds the gate enable from ``wake`` and the
crossing reset. It fails if free_valid, frame_start_valid or abort_desc_valid
is high at an edge that the gate blocks. Both resets that reach region 1 open
its gate through the clocks unit. Two more assertions check the clocks unit's
enable itself: it is low after five idle cycles of the region (section Gate
enables), and high in each cycle after one in which either reset is asserted.

Resets
------

The fabric half resets its crossing on ``!(fab_rst_n & line_rst_in_fab_n)``,
and the line half on ``!(line_rst_n & fab_rst_in_line_n)``. The FIFO
pointers, the credit FIFO pointers and the read pipeline clear in either case.
The credit state is built again after every crossing reset by the absolute
events, whichever reset caused it.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - ingress_fab
     - ingress_line
   * - rst_fab_n alone
     - tready and fab_credit_valid go low. Given, pending, in-frame and drop
       bits clear, as the packet buffer's counts do. After the reset the
       absolute events advertise each client's free space, and tready rises
       after the 32nd.
     - Open frames are rewound to their frame start without counting. A word or
       descriptor already in the output registers is still written. Frees,
       frame starts and aborts are still taken, and the status counters keep
       their values. After the reset one absolute event per client is sent.
   * - rst_line_n alone
     - tready and fab_credit_valid go low. Given and pending survive. A client
       with an open frame gets its drop bit, and the rest of that frame is
       dropped up to tlast with credits returned at once. A null last beat
       that ends such a frame is still counted in NULL_BEATS. Pending credits
       may go out as soon as the reset ends. The absolute events top every client
       up to 128 words and 8 descriptors, and tready rises after the 32nd.
     - Everything clears, rings, queued frames, counters and output registers
       included. After the reset each client's absolute event reports 128
       words and 8 descriptors.
   * - rst_cfg_n alone
     - nothing
     - nothing

Because each absolute event is computed from the state after the reset,
overlapping or back-to-back resets leave the packet buffer with exactly the
free space of each client. s_axis_tready rises about 48 ns after both sides
have left reset, while the 32 absolute events cross.

The minimum pulse is set by the Gray pointers. Either reset starts two chains,
one for the fabric pointers and one for the line pointers. A reset must last
until the pointers of each side have cleared and crossed to the other side
before that side leaves reset. Counting from the pin, with one extra cycle for
metastability in each synchronizer:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Step
     - fabric pointers
     - line pointers
   * - reset synchronizer of the near side, 2 edges and 1 for metastability
     - 3 clk_fab
     - 3 clk_line
   * - first reset edge (the region 1 gate needs 2 clk_line to open)
     - 1 clk_fab
     - 2 clk_line
   * - Gray pointer clears on the third reset edge
     - 2 clk_fab
     - 2 clk_line
   * - synchronizer of the far side, 2 edges and 1 for metastability
     - 3 clk_line
     - 3 clk_fab
   * - the far side leaves reset no earlier than 1 of its cycles after the pin
       rises
     - less 1 clk_line
     - less 1 clk_fab
   * - total
     - 9.3 ns
     - 8.2 ns

The minimum lengths are therefore 12 clk_line cycles (9.6 ns) for rst_line_n
and 8 clk_fab cycles (10.2 ns) for rst_fab_n, both within the planned 16. Both
clocks must run during the reset. A shorter pulse can let a stale pointer
through.

Checks in the RTL
-----------------

The RTL carries these concurrent assertions:

* For every client, given is at most 128 words and 8 descriptors, and pending
  never exceeds given.
* A beat finds its client holding a word credit, and a last beat also a
  descriptor credit.
* Every credit event carries a credit, and no absolute event meets a grant of
  the same client.
* No free, frame start or abort arrives while the region 1 gate is closed.
* Frees never exceed the committed words.
* No non-last beat arrives for a client that already has 127 beats open.
