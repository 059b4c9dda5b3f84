Distributor and encapsulator
============================

The encapsulator (region 3) turns client frames into one GFP-F byte stream
per VCG and writes it, one 8-byte word a cycle, into the VCG FIFO memory. The
distributor (region 4) reads those words into a small byte window per VCG and
fills every beat that the SONET mapper requests from the windows that the
active calendar word names. Both run on clk_line through their own regional
clock gates (gclk_encap and gclk_dist). The distributor module is named
``distributor``, because ``dist`` is a SystemVerilog keyword.

Distributor
-----------

Request pipeline
~~~~~~~~~~~~~~~~

Every request is answered exactly six cycles later (MAP_LATENCY), in every
state. Cycle t is the cycle in which map_req is high at the port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t+1
     - first input register
     - map_req and map_frame_sync on the ungated clock, raises ``wake``
   * - t+2
     - second input register, request stage
     - frame sync state, serve or fill decision, front of the read-ahead taken,
       window pointers committed
   * - t+3
     - select decode
     - one-hot VCG and one-hot byte index for each lane
   * - t+4
     - gather
     - window bytes read, OR over groups of four VCGs
   * - t+5
     - join
     - groups joined, lanes without a ready VCG set to 0x00
   * - t+6
     - output
     - map_data and map_data_valid driven from flops

map_data_valid is high in cycle t+6 for every request, including requests
that carry fill. map_frame_sync is only looked at together with map_req.

Calendar read-ahead
~~~~~~~~~~~~~~~~~~~

The calendar is read ahead of the requests, so that lane counts, ranks and
byte positions are ready before a beat is requested.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - read 0
     - read issued while fewer than 8 beats are held (READ_AHEAD, reads in
       flight included); a predicted frame start decides swap and enable here
   * - read 1
     - calendar word captured from the bank
   * - read 2
     - lane valid (assigned, VCG below NUM_VCG, VCG ready, beat enabled), rank
       of each lane within its VCG, byte count per VCG, timeslot check
   * - read 3
     - byte index of each lane from the read-ahead pointer of its VCG, new
       words needed, entry appended to the read-ahead queue

Each VCG has a commit pointer, moved by the request stage, and a read-ahead
pointer, moved by read stage 3. Both count bytes modulo the window size. The
pointer loop (add the byte count of one beat) closes in one cycle because
counts and ranks come from earlier stages.

Windows and refill
~~~~~~~~~~~~~~~~~~

Each VCG has a window of 3 words (24 bytes, WINDOW_WORDS). A refill word is
picked in one cycle, its FIFO memory read is driven from flops in the next
cycle, and the word lands in the window at the end of the cycle after that,
three cycles after the pick. A VCG is eligible for a pick when its window,
counting words in flight, has 8 free bytes and its FIFO holds a word.

Each queued beat marks, for every VCG, whether it is the first to use a word
that has not been fetched yet. The pick takes the eligible VCG whose earliest
such beat is nearest the front of the read-ahead, the lowest VCG number first
on a tie. When no eligible VCG needs a word within the read-ahead, the pick
takes the eligible VCG with the fewest words fetched beyond the read-ahead,
then the lowest number. A pick of a VCG without a waiting word counts as
fetched ahead, and the next new word of that VCG is then marked as covered.

A window byte is overwritten only after the gather of its beat has read it.
Space is counted from the commit pointer, which the request stage moves two
cycles before that beat is gathered.

Window size
~~~~~~~~~~~

A cycle-by-cycle model of this refill rule, with the pipeline latencies
above and the encapsulator's replacement latency, checks the window size. It
keeps the stream index of every window byte and fails when a gather finds a
byte that has not landed or has been overwritten, when a beat is taken before
its word was fetched, or when the FIFO of a ready VCG is empty. Run it with
``make -C model/window run``. The calendars are one VCG in every timeslot,
one VCG in bursts of full words, sixteen VCGs of unequal size, one VCG
clustered at the end of each word, single lanes of every VCG in step, pairs of
full words alternating between two VCGs, and random calendars, with a request
in every cycle, 90% and 50% of cycles, random rates and random
realignments.

The model takes Q_RD_LATENCY (``--queue-latency``, 4) and derives the
replacement from the encapsulator pipeline above, with fifo_wr_valid six
cycles after the select and the memory write at the end of the seventh.
``make -C model/window run-late`` shows the check failing when the
replacement comes one cycle later.

.. list-table::
   :header-rows: 1

   * - Window
     - Read-ahead
     - VCGs, FIFO depth
     - Calendars
     - Result
   * - 3 words
     - 8
     - 16, 8
     - 3,232
     - pass, lowest FIFO level 1
   * - 3 words
     - 8
     - 12, 8
     - 3,232
     - pass, lowest FIFO level 1
   * - 3 words
     - 6
     - 16, 8
     - 3,232
     - pass
   * - 3 words, replacement one cycle later
     - 8
     - 16, 8
     - 432
     - 125 fail, FIFO empty
   * - 2 words
     - 8
     - 16, 8
     - 432
     - 183 fail
   * - 3 words
     - 8
     - 20, 6
     - 3,232
     - 586 fail, FIFO empty

The 3-word window with 8 beats of read-ahead is used. With a replacement one
cycle shorter than today's, a read-ahead of 5 failed on 358 of 5,232
calendars, and without the second rule (fewest words fetched ahead) the
model failed on a few random calendars in 20,000 even with 12 beats of
read-ahead. These two were not run again at the current latency.

Frame alignment
~~~~~~~~~~~~~~~

The request stage counts beats. Beat 0 of a frame uses calendar word 0, and
the word number wraps at 192 and returns to 0 at every frame start.

.. list-table::
   :header-rows: 1

   * - State
     - Sync at a predicted frame start
     - Sync at any other beat
   * - HUNT (after reset)
     - not possible
     - realign, go to VERIFY
   * - VERIFY, first sync seen
     - spacing measured, go to VERIFY spaced
     - realign, spacing measured, go to VERIFY spaced
   * - VERIFY spaced
     - same spacing: go to LOCK, otherwise new spacing
     - realign, new spacing
   * - LOCK
     - none
     - ALIGN_ERRORS + 1, realign, go to VERIFY (first sync)

A frame start is predicted every S beats once a spacing S has been measured,
in VERIFY as well as in LOCK, and the prediction is kept when LOCK is lost.
A new spacing, or a sync at an unpredicted beat, drops the read-ahead and
restarts it 10 beats ahead (RESTART_FILL_BEATS). The sync beat and the 9
beats after it carry 0x00 in every lane and no window advances for them. The
beat 10 beats after the restart point is served again. A missing sync in LOCK
changes nothing. Frames shorter than 32 beats are not supported.

Enable, swap and fill
~~~~~~~~~~~~~~~~~~~~~

Enable and swap act only at a predicted frame start in LOCK, as the
read-ahead reads word 0 of that frame. The first frame start at which they
can act is the one after lock is gained. Both take effect with the first beat
of that frame, and STATUS changes when that beat reaches the request stage.

- Enable: CONTROL[0] is compared with the enable in effect at every such
  frame start. The distributor is turned on only when every VCG is ready. It
  is turned off without condition. Out of lock the enable in effect is kept.
- Swap: a CAL_SWAP write that names the inactive bank arms the swap while none
  is armed. The armed bank becomes active at the next such frame start, and
  STATUS[1] clears with it. A swap is contradicted (STATUS[4]) when its beat
  comes without a sync, or when a sync comes at any other beat before the next
  predicted frame start.
- Fill: after reset, and after a flush, a VCG is not ready. The encapsulator
  fills its FIFO and the distributor fills its window without waiting for the
  VCG's timeslots. The VCG becomes ready when its window (24 bytes) and its
  FIFO (VCG_FIFO_DEPTH words) are full, and its lanes carry 0x00 until then.
  Readiness is taken when a calendar word is decoded, so a lane turns to data
  at a beat boundary.
- Refill time: the encapsulator writes one word a cycle and the line takes one,
  so a flushed VCG's 88 bytes refill only in cycles that fill lanes or
  unassigned timeslots leave free. With every other timeslot carrying data this
  takes some tens to a few hundred of the VCG's own timeslots, about 10 to
  25 us for a VCG with one or two timeslots a calendar cycle. No bound is
  given.

Flush
~~~~~

The read-ahead notes which VCGs appear in each full calendar cycle (words 0
to 191 read in a row from one bank). When a cycle ends, a VCG that appeared in
the previous full cycle and not in this one has lost its timeslots. Its
readiness is cleared at once and it is flushed: the distributor stops its
refill, empties its window and sends flush_valid with its number, one VCG at a
time. The encapsulator aborts the frame in progress and the next picked frame,
drops the VCG's words that have not reached the scramble stage, returns the
context to an idle frame with a scrambler state of 0, and answers with
flush_done_valid. The distributor ignores fifo_wr_valid of a VCG while it is
flushed. The distributor then clears the VCG's FIFO count. The VCG
fills again and its stream restarts with an idle frame.

Frames whose last byte is already in the FIFO or window are lost with them
and are counted in ABORTED. The encapsulator marks each word that holds the
last byte of a client frame (fifo_wr_end, with the byte's place in
fifo_wr_end_byte). A word holds at most one such byte, since a client frame
takes at least 13 bytes. The distributor keeps the mark of each FIFO word,
moves it to the window word when it reads the word, and counts, for each VCG
and in every cycle, the marked FIFO words and the marked window bytes at or
after the commit pointer. The count of the flushed VCG goes with flush_valid
(flush_unsent), and the encapsulator adds it to ABORTED together with the
frames that it aborts. A flush comes a full calendar cycle after the VCG's
last beat, so the count is steady long before it is taken.

Calendar access
~~~~~~~~~~~~~~~

The access port runs one access at a time. cal_req must stay high until
cal_done and be low for at least one cycle before the next access. cal_done
comes 2 cycles after the first cycle in which cal_req is seen, for a write or a
refused access, and 3 cycles after it for a read, with cal_rdata.
An access to the active bank, or to the armed bank, is refused: a write does
nothing, a read returns 0, and cal_refused is high with cal_done.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Calendar write while a swap to its bank is armed
     - refused, the bank is armed
   * - Swap armed while a calendar access to that bank runs
     - the access completes; a frame start reached in the cycle the access
       uses the bank does not take the swap, the next one does
   * - Second CAL_SWAP while a swap is armed, or naming the active bank
     - ignored; a new swap can be armed after the first has taken effect
   * - Swap and enable due at the same frame start
     - both take effect with the same beat
   * - Realignment between the read-ahead taking a swap or enable and its beat
     - both are dropped with the read-ahead; the swap stays armed
   * - Calendar access while rst_line_n is asserted
     - not taken; a request still high after reset is served then
   * - Scheduler pick that arrives with a flush or after it has started
     - kept as the next frame of the flushed VCG
   * - Second lost VCG at the end of the same calendar cycle
     - flushed after the first one's flush_done

Encapsulator
------------

Word pipeline
~~~~~~~~~~~~~

In every cycle in which a VCG FIFO has room, the encapsulator writes one word.
A word the distributor has just read is replaced at once, in the cycle the
read is seen, so replacements always go in read order. Otherwise the
lowest-numbered VCG whose FIFO, with words in flight, is not full is filled.
Cycle c is the select cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - c
     - select
     - VCG chosen from fifo_rd_valid and the FIFO counts, FIFO address taken,
       choice registered as a one-hot vector
   * - c+1
     - context
     - word layout, context written back, queue read issued, frame start,
       frame done and free events
   * - c+2
     - header checks
     - PLI, cHEC and eHEC of the current and the next frame
   * - c+3
     - placement
     - core header, type, tHEC, CID, spare, eHEC and idle bytes placed;
       queue byte of each payload byte decoded
   * - c+4, c+5
     - wait
     - queue read in flight (Q_RD_LATENCY is 4)
   * - c+6
     - merge
     - payload bytes from q_rd_data placed, payload-area bytes packed;
       fifo_wr_valid sent
   * - c+7
     - scramble and write
     - x^43+1 over the packed bytes, bytes put back, FIFO memory written at
       the end of the cycle

The context of a VCG (element kind, header bytes left, payload bytes left,
client, length, ring word and offset of the next payload byte, ring words not
yet freed, and the next picked frame) is read and written in the context
cycle, so the same VCG can be served in consecutive cycles without
forwarding. The scrambler state is read and written in the scramble cycle in
the same way. flush_valid is registered before the encapsulator acts on it,
and the context stage drops a word of a VCG flushed in its cycle.

A word holds the rest of the current element and, when that element ends
inside it, the start of the next one: a new frame if the scheduler has picked
one, or idle frames otherwise. The payload of a word always comes from one
queue read (q_rd_pair is set when it crosses into the next ring word). The
scrambler packs the payload-area bytes of the word (type onwards of the
current frame, and type onwards of a frame that starts in the word), scrambles
them in line order and returns them to their places.

The FIFO memory write is driven from the scramble stage without a register,
and fifo_wr_valid goes out one cycle ahead of it, from the merge stage. The
distributor can pick the word in the cycle after it sees fifo_wr_valid, and
its memory read then samples the address one cycle after the write. A word
picked by the distributor in cycle p is seen as fifo_rd_valid and selected in
p+1, announced in p+7 and can be picked again in p+8. A FIFO of 8 words covers
this round trip with no cycle to spare, so a register on the memory write, or
anywhere else between the select and fifo_wr_valid, would run the FIFO of a
VCG that takes every timeslot dry.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Sent
   * - frame_start
     - in the word where the frame's core header begins, and for a next frame
       dropped by a flush
   * - frame_done
     - in the word with the frame's last byte, and for each frame dropped by a
       flush, after that frame's frame_start
   * - free
     - for each ring word whose last byte has been read; free_words is 1, or 2
       when a ring word and the frame's last ring word finish in the same word;
       a flush frees all ring words left in the dropped frames
   * - ABORTED
     - one for the frame in progress, one for the next frame and one for each
       frame whose last byte is still in the VCG's FIFO or window, when a flush
       drops them

Events of a flush share the event ports and go out in cycles that the context
stage leaves free.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - wake
   * - distributor
     - either input register, cal_req, encap_active, requests in flight,
       read-ahead not full, a refill possible, a flush or access in progress,
       and 15 cycles after the last of these (WAKE_HOLD_CYCLES)
   * - encapsulator
     - refill_busy from the distributor, a pick due from the scheduler
       (next_coming), a FIFO with room, words in the pipeline, a flush in
       progress, and 15 cycles after the last of these

The distributor's own input registers raise ``wake`` a cycle before the
request stage needs its clock. The top must also OR the register port's
``dist_wake`` into the distributor's wake, because CAL_SWAP and STATUS_CLEAR
reach the distributor as one-cycle pulses. Each unit asserts, on the ungated
clock, that its clock is enabled in every cycle in which one of its inputs
brings work, that it is closed after the idle cycles given in section Gate
enables, and that it is open in each cycle after one in reset.

Signals between the units
-------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - flush_done_valid, flush_done_vcg[4:0]
     - encapsulator, distributor
     - flush finished; FIFO of the VCG empty, no word of it in flight
   * - encap_active
     - encapsulator, distributor
     - words in the encapsulator pipeline or a flush in progress
   * - refill_busy
     - distributor, encapsulator
     - a refill pick or a flush is possible
   * - fifo_wr_address[6:0], fifo_wr_end, fifo_wr_end_byte[2:0]
     - encapsulator, distributor
     - with fifo_wr_valid, the memory word and whether it holds the last byte
       of a client frame, and where
   * - flush_unsent[3:0]
     - distributor, encapsulator
     - with flush_valid, the frames whose last byte is still in the VCG's
       FIFO or window
   * - next_coming
     - scheduler, encapsulator
     - a pick will be delivered in the next cycle
   * - queue_wake
     - encapsulator, queue
     - a word of a VCG with a client frame in progress or picked is in the
       context stage, or an aborted frame is being released (region 2 wake)
   * - register_access
     - register port, distributor
     - a register access is in progress, used in assertions
   * - gate_open
     - clocks, both
     - the region's registered gate enable, used in assertions
   * - clk_ungated
     - clocks, both
     - line_root, for the input registers and assertions
   * - status_clear
     - register port, distributor
     - clears STATUS[4]
