Clocks, queue, scheduler and register port
==========================================

This section describes the clock and reset structure, the client queues, the
scheduler, the register port and the memory wrappers. The numbers given here
are the ones that the testbench and the timing constraints depend on.

Clocks and regions
------------------

Each functional clock passes through a root mux (``clock_mux``) that selects
``scan_clk`` while ``test_mode`` is high. ASAP7 has no two-input mux, so the
wrapper instantiates ``INVx2_ASAP7_75t_L`` on the select and
``AO22x2_ASAP7_75t_L`` for the mux itself. The outputs are ``line_root``,
``fab_root`` and ``cfg_root``.

Four regional gates (``clock_gate``, one ``ICGx4_ASAP7_75t_L`` each) hang on
``line_root``. Each is instantiated once in the ``clocks`` unit and must not be
cloned by synthesis or the clock tree builder.

============  ======  ============================================  ==============
Gated clock   Region  Units                                         Reset that opens it
============  ======  ============================================  ==============
gclk_ingress  1       ingress line side                             line_rst_n or fab_rst_in_line_n low
gclk_queue    2       queue and scheduler                           line_rst_n low
gclk_encap    3       encapsulator                                  line_rst_n low
gclk_dist     4       distributor, calendar banks, VCG FIFO reads   line_rst_n low
============  ======  ============================================  ==============

The x4 gate was chosen over the x2 because it drives the root net of a regional
tree. At the slow corner with a 40 ps input slew and an 11.5 fF load, the x4
gate has 41 ps of delay and a 40 ps output slew, against 49 ps and 71 ps for
the x2. That keeps the gate within its 40 ps share of the insertion budget for
0.03 um2 more area.

Gate enables
~~~~~~~~~~~~

Each gate has one enable register beside it, clocked by ``line_root``:

``en_X <= wake_X | region_X_in_reset``

The ICG latch is transparent while ``line_root`` is low, so the value that the
register takes at one edge decides whether the next edge passes. If ``wake_X``
is high in cycle *k*, the enable register is set at the end of cycle *k* and
the gated edge at the end of cycle *k* + 1 reaches the region. A unit must
therefore raise ``wake`` in the cycle before the first cycle whose closing edge
it needs. The region wake of region 2 is the OR of the queue and scheduler
wakes. The distributor wake is ORed with a wake from the register unit, which
is high while a register access is in progress, so that a calendar access, a
swap request or a status clear always finds the distributor running.

The enable registers also leave the gates open while the region is in reset.
Without this, the gated flops would never see the clock edge that resets them,
since no flop has an asynchronous reset. In every cycle that follows a cycle
in which the region's synchronized reset is asserted, its enable is high. The
reset of region 1 is ``line_rst_n`` or ``fab_rst_in_line_n``, and that of the
other regions is ``line_rst_n``.

Outside reset, a gate must be closed once its region has been idle for a
fixed number of cycles. The table gives, for each region, the idle condition
of a cycle and the number N. When the condition has held in N cycles in a
row, the enable is low in the next cycle. It stays low until the region has
work again.

.. list-table::
   :header-rows: 1
   :widths: 16 70 8

   * - Gate
     - The region is idle in a cycle when
     - N
   * - ``en_ingress``
     - neither reset of region 1 is asserted, the ingress FIFO is empty as
       seen in clk_line (the synchronized write pointer equals the read
       pointer), no beat is being read, held or offered to the queue, no
       descriptor or discard waits, no credit report is owed to any client, no
       client has a word or a descriptor in the rings, and no free, frame
       start or abort arrives or waits to be applied
     - 5
   * - ``en_queue``
     - no word or descriptor write is offered, no ring or descriptor read is
       requested, the write buffer and the descriptor holding register are
       empty, no bank or table access is in flight, the ingress beat register
       is empty, the encapsulator's context stage holds no word of a VCG with
       a client frame in progress or picked, no aborted frame is being
       released, and in the scheduler no search, pick or delivery is under
       way, every VCG that requests a frame has been searched without result
       since the last event that can make a client eligible, and no
       descriptor write, ``frame_start_valid``, ``frame_done_valid`` or CLIENT
       register write arrives or is performed
     - 4
   * - ``en_encap``
     - no word is in the pipeline from the select to the scramble stage, no
       flush is being handled, every VCG FIFO is full (8 words) or its VCG is
       held by a flush, the distributor reads no FIFO word and has no refill or
       flush due (``fifo_rd_valid`` and ``refill_busy`` low), and no pick
       arrives or is due in the next cycle
     - 16
   * - ``en_dist``
     - ``map_req`` was low in the last two cycles and no answer is in the
       output pipeline, the calendar read-ahead issues no read and has none in
       flight, no refill or flush is due or in flight, no calendar access or
       register access is in progress, and no word is in the encapsulator's
       pipeline
     - 16

N is the hold of each region's wake after its last work, plus the enable
register. A VCG without traffic holds no gate open. These are the usual
cases:

- After reset, with no client enabled, the distributor disabled, no traffic
  and no register access, the ingress closes once it has reported the free
  space of every client. The scheduler searches each requesting VCG once and
  region 2 closes. The encapsulator fills every VCG FIFO with idle frames and
  the distributor fills every window, and then both close.
- With the distributor enabled and the mapper requesting but no client
  traffic, regions 1 and 2 stay closed. Region 4 runs on the requests, and
  region 3 runs while the distributor takes words of any VCG, which then
  carry idle frames.
- With traffic on some VCGs only, each region runs as that traffic needs.
  The scheduler stops searching a VCG whose clients have no frame, and a
  VCG without timeslots keeps its FIFO and window full, so neither keeps a
  gate open. The ingress runs while any client has words in the rings,
  including frames that wait for a disabled client or for a VCG without
  timeslots.

The enables ``en_ingress``, ``en_queue``, ``en_encap`` and ``en_dist`` are
outputs of ``clocks``. Each unit checks its own enable in three assertions
clocked by ``line_root``. The first fails when work arrives at an edge that
the gate blocks, the second when the enable is high after N idle cycles, and
the third when the enable is low in a cycle after one in reset. The queue
checks region 2 with the scheduler's idle condition, which the scheduler
passes to it.

Ungated flops
~~~~~~~~~~~~~

These flops stay on ``line_root``. They must keep running while a region
sleeps, or they decide when it wakes:

- the four enable registers,
- the reset synchronizers of ``line_rst_n`` and ``fab_rst_in_line_n``,
- the line side of the register unit (configuration and sticky status bits, the
  register port handshake and the calendar access sequence),
- the east-edge input registers and the synchronizers that the ingress and
  distributor units place on ``clk_ungated``.

Reset synchronizers
-------------------

Every reset pin is treated as data. A ``reset_sync`` wrapper samples it with
two flops on the destination clock. All flops that have a reset use it
synchronously.

=====================  ==========  ==============  ========================
Output                 Pin         Clock           Used by
=====================  ==========  ==============  ========================
line_rst_n             rst_line_n  line_root       every clk_line unit
fab_rst_n              rst_fab_n   fab_root        ingress fabric side
cfg_rst_n              rst_cfg_n   cfg_root        register port, clk_cfg side
fab_rst_in_line_n      rst_fab_n   line_root       ingress line side
line_rst_in_fab_n      rst_line_n  fab_root        ingress fabric side
=====================  ==========  ==============  ========================

Assertion of ``rst_line_n`` reaches the units as follows, counting the clk_line
edges at which the pin is sampled low as 1, 2 and so on:

1. Edge 2 drives ``line_rst_n`` low.
2. Edge 3 resets the ungated register unit and sets every gate enable.
3. Edge 4 is the first gated edge, which resets the queue and the scheduler.

The queue, the scheduler and the register unit each clear in one edge, so these
units need ``rst_line_n`` low for 3 clk_line cycles, one of which is allowed for
an asynchronous pin. The specified minimum of 16 clk_line cycles covers them.
The register port needs ``rst_cfg_n`` low for 3 clk_cfg cycles. The specified
minimum of 8 cycles covers that too, and also lets the line side see a
withdrawn request before the port can accept a new one.

Queue
-----

The queue holds 32 client rings of 128 words of 16 bytes in sixteen
``sram_256x128`` banks. Ring word *k* of client *c* is in bank *k* mod 16 at
bank address *c* x 8 + *k* / 16. Each bank has its own request registers (chip
enable, write enable, address, write data) and its own read register. In the
floorplan these registers are placed in the channel that the bank faces.

Read port
~~~~~~~~~

A read in cycle *t* (``q_rd_valid``) names a client and a ring word. With
``q_rd_pair`` it also reads word + 1 mod 128, which always lies in the next
bank. ``q_rd_data`` is valid in cycle *t* + ``Q_RD_LATENCY`` (4), with the
first word in bits [127:0] and the second in [255:128]. When ``q_rd_pair`` is
low, bits [255:128] are zero. Reads never wait and can be issued in every cycle.

=====  ==========================================================
Cycle  Step
=====  ==========================================================
t      read request at the queue inputs, decoded to two banks
t + 1  bank request registers drive the macros
t + 2  macro output, captured by the bank read registers
t + 3  OR of the selected read registers, captured by the output register
t + 4  output register drives ``q_rd_data``
=====  ==========================================================

The output register is placed beside the encapsulator. The OR spans both bank
rows, and the encapsulator selects bytes from ``q_rd_data`` in the same cycle,
so the two cannot share one clock period.

Write port
~~~~~~~~~~

A write is accepted when ``q_wr_valid`` and ``q_wr_ready`` are both high.
``q_wr_ready`` comes straight from a flop. It is low only while the two-entry
write buffer is full, so the ready signal does not depend on the read port in
the same cycle.

In each cycle the oldest write, which is the head of the buffer or else the
write at the inputs, goes to its bank unless a read uses that bank in the same
cycle. A read always wins. The losing write is held in the buffer and tried
again in the next cycle. Writes therefore reach the banks in the order they
were accepted. Read data is never affected by a collision. A ring word that is
written and read in the same cycle returns its old contents.

Descriptor table
~~~~~~~~~~~~~~~~

Descriptors are kept in one ``sram_256x32`` at address *c* x 8 + *d*. A
descriptor write is accepted into a holding register when
``q_desc_wr_ready`` is high, which is while that register is empty or is
being written to the table in the same cycle. The held descriptor is written
to the table in a cycle in which the write buffer is empty and the scheduler
does not read the table. Every data word of a frame must be accepted before
its descriptor, and a frame then never becomes eligible before all its data
has reached the bank registers. The scheduler counts the frame from the cycle
after the table write.

A scheduler read of the table in cycle *t* gives the descriptor in cycle
*t* + ``DESC_RD_LATENCY`` (3).

Queue wake
~~~~~~~~~~

The queue raises ``wake`` whenever it has input, a buffered write, a held
descriptor or a read in its pipeline, for three cycles after that, and
whenever the ingress beat register holds a beat or the encapsulator's
context stage holds a word of a VCG with a client frame in progress or picked
(or an aborted frame is being released). These two terms are needed because
that beat can reach the write port, and that word can bring a read, a
``frame_start_valid`` or a ``frame_done_valid``, in the next cycle, which is
too late for the region to wake on the request itself. Words of idle frames
and frames that wait for a VCG without timeslots do not wake the region.

Scheduler
---------

The scheduler picks, for each VCG whose ``next_req`` bit is high, the client
whose frame the encapsulator takes next. A client *c* is eligible for VCG *v*
when all of these hold:

- ``client_en[c]`` is 1 and ``client_vcg[c]`` equals *v*,
- the client has at least one complete frame that has not been picked,
- no frame of the client is picked or in progress on a VCG other than *v*.

Each VCG has a pointer to its last picked client (31 after reset) and a count
of consecutive picks (0 after reset). When the client at the pointer is still
eligible and the count is below its weight, it is picked again and the count
increases by one. Otherwise the first eligible client after the pointer is
picked, in increasing ID order and wrapping from 31 to 0, and the count is set
to 1. The search ends at the pointer itself, so a single eligible client is
picked again whatever its weight. A weight of 0 counts as 1. The weight is that
of the client at the pointer, read in the same cycle as the eligible clients,
so one pick never mixes the fields of two CLIENT writes.

For example, with clients 1, 2 and 3 on one VCG at weights 2, 0 and 1 and
every client backlogged, the picks are 1, 1, 2, 3, 1, 1, 2, 3.

Pick sequence
~~~~~~~~~~~~~

The requests are registered on arrival. One search runs at a time, and a new
search starts only after the client counts of the previous pick have been
updated. The scheduler therefore makes at most one pick every three cycles,
and a search that finds nothing takes two.

=====  ==============================================================
Cycle  Step
=====  ==============================================================
t      ``next_req`` bit high at the input, registered
t + 1  choose a requesting VCG in the order given below, and
       register its eligible clients, pointer, count and weight
t + 2  pick, update the pointer and the count of consecutive picks
t + 3  descriptor read of the picked frame, update the client counts
t + 6  ``next_valid`` with the client, VCG and descriptor fields
=====  ==============================================================

When several VCGs request at once, the VCG whose last search is the most
recent is served first (after reset, the lower VCG number goes first). A VCG
with many timeslots and short frames asks again soon after each pick, and its
frame can end in fewer cycles than a round of picks over every VCG, so it must
not wait behind VCGs that ask rarely. A VCG with few timeslots has the length
of its own frame to wait, and it is served because no VCG can ask again before
its pick has been delivered. A search that finds no eligible client puts its
VCG last, so that a VCG searched again at once cannot hold the others off.

With the region clock running and no other request waiting, ``next_valid``
follows a rising ``next_req`` bit by 6 cycles. A frame whose descriptor reaches
the scheduler in the cycle of the search already counts. After a pick, the
scheduler ignores that VCG's request until the cycle after its ``next_valid``.
The encapsulator must drop the request in that cycle if it has no room for
another frame.

A search that finds no eligible client marks its VCG as tried. A tried VCG is
searched again only after an event that can make one of its clients eligible:
a descriptor written for a client of that VCG, a ``frame_done_valid`` for such
a client, or any client register write. Idle VCGs therefore stop taking search
slots from busy ones, and the region clock can stop while the encapsulator
requests frames that no client has.

Busy tracking
~~~~~~~~~~~~~

Each client has a busy count, raised by each pick and lowered by each
``frame_done_valid``. The encapsulator must answer every pick with exactly one
``frame_done_valid`` for that client, whether the frame was finished or
aborted, and whether or not it had started. While the count is nonzero, the
client can be picked only by the VCG that holds it, so moving or disabling a
client takes effect at a frame boundary. ``frame_start_valid`` needs no action
in the scheduler, since the descriptor was read at the pick.

Register port
-------------

The port on ``clk_cfg`` is a four-phase level handshake. You must hold
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` steady while ``cfg_req`` is high.

1. The master raises ``cfg_req``.
2. The port registers the request, copies the command into its own registers
   and raises a request level towards clk_line.
3. A two-flop synchronizer brings the level into clk_line. The line side copies
   the command, decodes it in the next cycle, and performs the access in the
   cycle after. A register access takes one cycle. A calendar access waits for
   ``cal_done`` from the distributor.
4. The line side raises its acknowledge level, which is synchronized into
   clk_cfg. The port takes the read data, drops its request level and raises
   ``cfg_ack``. ``cfg_rdata`` holds the read data while ``cfg_ack`` is high.
5. The master drops ``cfg_req``, and the port drops ``cfg_ack`` one cycle
   later. The line side drops its acknowledge when it sees the request fall.

A register access takes 5 to 7 clk_cfg cycles from ``cfg_req`` to ``cfg_ack``,
depending on the phase of the two clocks. A calendar access adds the
distributor's own time of a few clk_line cycles. The port starts a new access
only when the line side is idle, which it learns through a second synchronized
level (``line_busy``).

Resets and the port
~~~~~~~~~~~~~~~~~~~

=========================================  ===============================================
Case                                       Outcome
=========================================  ===============================================
rst_cfg_n during an access                 The port drops its request and ``cfg_ack``. The
                                           line side finishes any access it had started
                                           and returns to idle. The registers are not reset.
Access repeated after rst_cfg_n            It is performed again. Reads have no side
                                           effects and writes store the same value, so the
                                           repeat does no harm.
rst_line_n during an access                The line side and every register reset.
                                           ``cfg_ack`` waits, and the access is performed
                                           once the line side leaves reset.
Access during either reset                 ``cfg_ack`` stays low until both sides are out
                                           of reset and the access is complete.
Access in the first cycle after a reset    ``cfg_req`` is a level, so it is taken as soon as
                                           the synchronized reset releases the port.
=========================================  ===============================================

A calendar high-half write repeated after ``rst_line_n`` writes the high half
with a low half of zero, because the held low half is a register and resets.
Calendar contents are undefined after that reset in any case.

Register behaviour
~~~~~~~~~~~~~~~~~~

The register map follows the interface specification. These points are fixed
by the register unit:

- A CAL_SWAP write raises ``cal_swap_req`` only when the bank differs from the
  active bank and no swap is armed. A read returns the last value written.
- STATUS[4] is the distributor's sticky flag, and STATUS[5] is set by every
  refused calendar access. A write of 1 to STATUS_CLEAR[0] clears both.
  Clearing takes priority over a new event in the same cycle.
- CLIENT writes update ``client_vcg``, ``client_en`` and ``client_weight`` at
  once, and raise ``client_config_changed`` for two cycles. ``client_write``
  is high in the cycle of the write and wakes region 2, so that the scheduler
  runs when the new values arrive.
- Calendar addresses above word 191, unaligned addresses and unused addresses
  read as 0 and ignore writes. A low-half calendar write only loads the held
  low half. A high-half write sends {high, held low} to the distributor, so
  you write the low half of a word first.
- A low-half write to the active bank, or to either bank while a swap is
  armed, is refused by the register unit itself. It leaves the held low half
  unchanged and sets STATUS[5]. The distributor refuses reads and high-half
  writes by the same rule.

Memory wrappers
---------------

Every macro and kit cell stands behind a wrapper. The memory wrappers hold the
chip, read and write enables low while ``scan_en`` is high, so scan shifting
never disturbs a memory.

==============  ==================  ==================================================
Wrapper         Macro or cell       Ports
==============  ==================  ==================================================
sram_256x128    fakeram_256x128     clk, scan_en, ce, we, addr[7:0], wdata, rdata
sram_256x64     fakeram_256x64      clk, scan_en, ce, we, addr[7:0], wdata, rdata
sram_256x32     fakeram7_256x32     clk, scan_en, ce, we, addr[7:0], wdata, rdata
regfile_128x64  fakeregfile_128x64  scan_en, wclk, we, waddr[6:0], wdata[63:0], rclk,
                                    re, raddr[6:0], rdata[63:0]
clock_gate      ICGx4_ASAP7_75t_L   clk, enable, scan_en, gclk
clock_mux       AO22x2, INVx2       clk0, clk1, select, clk_out
sync_2ff        two flops           clk, d[WIDTH-1:0], q[WIDTH-1:0]
reset_sync      two flops           clk, rst_pin_n, rst_n_out
==============  ==================  ==================================================

Read data appears one cycle after a read. The register file mask is tied to all
ones. The simulation models of the four macros replace the word on a write and
return unknown data after any cycle without a read, including a write cycle, so
the design never relies on stale output.
