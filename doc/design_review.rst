===================
Design review table
===================

The plan was reviewed before design work by reviewers who had no part in it and who
had only the requirements and the plan. They worked concrete cases through it and
reported only faults that they could show with a failing case. A second review of
the fixed plan found DR-16 to DR-20. Each fault below is fixed in the plan, and the
fixes are part of the design specification and the interface specification.

The last column names the run that covers each fault. A testbench run given as
"to be named" is required but has no name yet. None of these runs has been made
yet, and this table records their results once they are.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - No flop has an asynchronous reset, so a reset needs a clock edge. A gate whose
       enable is 0 in reset gives its region no edge, and about 85% of the clk_line
       flops stay unreset.
     - serious
     - Each gate enable is forced high while its region's synchronized reset is
       asserted. The minimum reset length covers the synchronizer, the enable
       register, the gate latch and the region's own reset.
     - * four-state reset simulation after each reset
       * bench run with rst_line_n alone in mid-traffic at 16 cycles, to be named
   * - DR-2
     - rst_fab_n alone clears an ingress FIFO's write pointer from 37 to 0 in one
       edge while the read side is at 35. Several Gray bits change at once, and the
       read side can see a false fill and replay old words into other clients'
       rings.
     - serious
     - Each crossing between clk_fab and clk_line resets on either reset. Each side
       synchronizes the other's reset, both halves stay in reset until both have
       left it, and tready and the credit valid are low meanwhile.
     - bench runs with rst_fab_n alone and rst_line_n alone in each cycle of a FIFO
       transfer, checking that no stale word reaches a ring, to be named
   * - DR-3
     - A client holds 90 of the 96 words of a frame when rst_fab_n pulses. The
       packet buffer is told of 38 free words and starts a new frame, the old frame
       never gets its tlast, and the client stops.
     - serious
     - A reset that includes rst_fab_n rewinds each client's write pointer to its
       last frame boundary before free space is counted. After rst_line_n alone the
       fab side drops the rest of each frame in progress (DR-16).
     - bench run with rst_fab_n alone in mid-frame, then traffic on the same client
       that must arrive intact, to be named
   * - DR-4
     - A client has 60 words queued and 68 credits at the packet buffer when
       rst_cfg_n is asserted alone. Advertising 68 free words again would let the
       packet buffer send 136 words into 68.
     - serious
     - The full advertisement follows only a reset that included rst_fab_n. After
       rst_line_n alone the fab side tops up the credits (DR-19). After rst_cfg_n
       alone no credits are sent.
     - the bench's packet-buffer model, which checks in every run that held and
       unreturned credits never exceed 128 words and 8 descriptors, with a run of
       each reset alone, to be named
   * - DR-5
     - Client 5 has been read to word 40 of a frame on VCG 2 when firmware moves it
       to VCG 7, which starts reading the same ring. Both GFP frames are corrupt and
       words are credited twice.
     - serious
     - A client's VCG, enable and weight are read when its frame is picked. A client
       with a frame picked or in progress cannot be picked by another VCG, so a
       move takes effect at a frame boundary.
     - bench run that moves, reweights and disables clients under traffic and checks
       every frame at the far end, to be named
   * - DR-6
     - The clock pins of the far north-west banks are about 341 um from the clk_line
       pin. With RVT wire at 0.55 ps/um and about 90 ps in the port buffer and AO22
       mux, insertion passes 350 ps before the regional tree.
     - serious
     - LVT or SLVT trunk, muxes and gates, the north row flipped so its clock pins
       face the central channel, and a budget of 70 + 125 + 40 + 100 = 335 ps.
     - * trial tree at the first placement
       * insertion and skew script on each routed database at each corner
   * - DR-7
     - An enable register placed on the bare trunk next to its gate is clocked well
       before the leaves. It breaks the 80 ps skew limit and loses that early
       arrival from the time left for the enable decode.
     - serious
     - The ungated flops hang on balanced ungated leaves. Each unit's wake is
       decided two cycles ahead and registered next to its gate.
     - * gate-enable slack and skew report from the routed database
       * gating checks in the sign-off timing
   * - DR-8
     - A 65-byte frame needs 5 ring words in 9.6 cycles, which is 0.52 reads a cycle
       and more than the 0.5 first budgeted.
     - minor
     - The budget is ceil(L/16) reads in (L + 12)/8 cycles. The queue reads in
       consecutive cycles and a read never waits.
     - * bench run test=workload
       * bench run of 65-byte frames on one VCG at 8 bytes a cycle, to be named
   * - DR-9
     - The descriptor table is 42 um tall and cannot be turned, because its pins are
       on M4, so it does not fit the central channel.
     - minor
     - It stands east of the bank rows.
     - * CI placed-design check of macro legality and orientation
       * sign-off macros check
   * - DR-10
     - About 8,000 scan flops of 0.36 um2 and about 15,000 hold buffers on the
       roughly 3,000 SRAM inputs take cell area past 10,000 um2.
     - minor
     - The outline is sized at 0.2 um2 a cell with the hold buffers counted, and the
       first synthesis count replaces the estimate.
     - * first synthesis cell count
       * utilization check
   * - DR-11
     - The power-density peak in the north-west falls on a bank, which the keep-out
       must not overlap.
     - minor
     - The keep-out stays in the gap between the first two north pairs, and the banks
       are re-placed around it if the power map moves the site.
     - * floorplan check of the keep-out
       * first power map
   * - DR-12
     - The first syncs after a reset have no prediction to match and would count as
       errors. A late sync contradicts a swap that has already been taken.
     - minor
     - Lock after two equal spacings. Errors are counted and swaps taken only in
       lock, and a contradicted swap sets STATUS[4].
     - bench run checking that ALIGN_ERRORS stays 0 with regular syncs after reset,
       and a swap at a frame boundary with both calendars checked at the far end,
       to be named
   * - DR-13
     - The master repeats a request whose acknowledge was lost in rst_cfg_n.
     - minor
     - Reads have no side effects and nothing increments automatically. CAL_SWAP is
       covered by DR-20.
     - bench run with rst_cfg_n alone in each cycle of an access, to be named
   * - DR-14
     - A legal null last beat would shift a client's later frames by one word and
       leak a credit.
     - minor
     - Null last beats are dropped with their credit returned at once, frames with a
       hole are discarded and counted, and the descriptor keeps the length in bytes
       and in words.
     - bench run with null last beats, frames of one null beat and holed frames, to
       be named
   * - DR-15
     - An idle pattern repeated before the calendar is loaded does not form idle
       frames on every member, because each member always sits in the same lane.
     - minor
     - All lanes carry the fill byte 0x00 until firmware enables the
       distributor, and the far-end receivers stay out of delineation until then.
     - * stated in the interface specification
       * bench run checking the fill and the first beat after enable, to be named
   * - DR-16
     - A client on a one-STS-3c VCG frees about one word per 1,000 cycles, so the
       packet buffer must interleave beats of different clients, which the
       interface did not allow. After rst_line_n alone, dropping beats up to the
       next tlast on the stream would drop another client's frame.
     - serious
     - Frames of different clients may interleave beat by beat. Frame assembly and
       the drop-to-tlast state are per client. After rst_line_n alone the rest of
       every frame in progress is dropped.
     - bench run with interleaved beats on VCGs of unequal size and rst_line_n alone
       in mid-interleave, to be named
   * - DR-17
     - A swap removes the last timeslot of a VCG while one of its client's frames is
       in progress. The VCG's FIFO is not read again, the frame does not end, the
       busy state stays set, and the client hangs.
     - serious
     - When a swap leaves a VCG without timeslots, its current and prefetched frames
       are aborted with their credits returned and busy cleared, and its FIFO and
       window are emptied.
     - bench run with a swap that removes a VCG in mid-frame, checking ABORTED, the
       credits and the client's next frame on another VCG, to be named
   * - DR-18
     - One client alone on a VCG that owns the line sends eight 64-byte frames and
       then a 1,536-byte frame. If a frame needed a descriptor credit to start, the
       long frame would wait for the short ones to be read, and the line would
       carry about 66% of its rate.
     - serious
     - Only a frame's last beat needs and spends a descriptor credit. The
       descriptor credit comes back when the reading of its frame starts.
     - * bench run of that pattern at 8 bytes a cycle, to be named
       * bench run test=workload
   * - DR-19
     - rst_fab_n clears the packet buffer's credits and the block starts to
       advertise. An rst_line_n that follows cuts the advertisement off, and
       returning only the credits spent since then returns none. A client is left
       with no credits and hangs.
     - serious
     - The fab side tracks, per client, the credits that the packet buffer holds,
       keeps them through rst_line_n, and after rst_line_n alone tops each client up
       to 128 words and 8 descriptors.
     - bench run with rst_fab_n followed by rst_line_n at several spacings, with the
       credit checks of DR-4, to be named
   * - DR-20
     - Firmware writes the calendar swap and loses the acknowledge in rst_cfg_n. Its
       repeated write arms a second swap, which restores the old calendar at the
       next frame.
     - serious
     - The swap write names the bank to make active. A write that names the bank
       already active or already armed does nothing.
     - bench run with rst_cfg_n alone during a CAL_SWAP write and the repeated
       write, checking the active bank and the far-end data, to be named
