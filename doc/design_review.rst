===================
Design review table
===================

The plan was reviewed against the requirements alone, before design work, by
working concrete cases through it, and only faults shown with a failing case are
listed. A second review of the fixed plan found DR-16 to DR-20, and a bench run on
the built design found DR-21. A review of the frozen design found DR-22 to DR-25
in the RTL, and a review of the revised floorplan, which moved the keep-out and
the ingress FIFOs, found DR-26 to DR-31, and a review of the monitor path of
release 1.1 found DR-32 to DR-35, and a review of the plan of release 1.2, which
recovers the hold repair's area, found DR-36 to DR-43, and a review of the
serpentine order within each regional tree found DR-44 to DR-47. Each fault below is fixed in the design,
or the entry says what stays open, and the fixes are stated in the design
specification and the interface specification as the RTL builds them.

The last column names what covers each fault now. Testbench runs are named after
their plusargs (test=calendar,seed=1 is the run with +test=calendar +seed=1), and
every run of the testbench's list is named at least once. Every run passes on
the current RTL (run record "Testbench and mutants at twelve VCGs", and the
sign-off bench on commit 3b31b4e). Flow runs are named as in
the run records, and their results are given. Where nothing covers a fault yet, the
entry says so and names what will.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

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
     - * test=resets_line,seed=1: rst_line_n alone for 16 cycles at six points of
         a transfer in mid-traffic, then all resets together at their minimum
         lengths
       * test=resets_fab_cfg,seed=1: rst_fab_n alone for 16 cycles at eight points
       * the RTL's assertions that no work reaches a closed region, in every
         testbench run
       * run rtl-xcheck-1 (``make xcheck``): four-state simulation from unknown
         state, all resets together and each alone at its minimum length, no
         control output unknown; it fails on a 1-cycle rst_line_n
   * - DR-2
     - rst_fab_n alone clears an ingress FIFO's write pointer from 37 to 0 in one
       edge while the read side is at 35. Several Gray bits change at once, and the
       read side can see a false fill and replay old words into other clients'
       rings.
     - serious
     - Each crossing between clk_fab and clk_line resets on either reset. Each side
       synchronizes the other's reset, both halves stay in reset until both have
       left it, and tready and the credit valid are low meanwhile.
     - * test=resets_fab_cfg,seed=1: rst_fab_n alone in each of the 8 clk_fab
         cycles after a taken beat, every frame checked at the far end
       * test=resets_line,seed=1: rst_line_n alone at 6 clk_line offsets after a
         beat
   * - DR-3
     - A client holds 90 of the 96 words of a frame when rst_fab_n pulses. The
       packet buffer is told of 38 free words and starts a new frame, the old frame
       never gets its tlast, and the client stops.
     - serious
     - A reset that includes rst_fab_n rewinds each client's write pointer to its
       last frame boundary before free space is counted. After rst_line_n alone the
       fab side drops the rest of each frame in progress (DR-16).
     - * test=resets_fab_cfg,seed=1: rst_fab_n alone in mid-frame, then traffic on
         every client, which must arrive intact
       * test=resets_line,seed=1: rst_fab_n and then rst_line_n with a frame
         queued for client 9
   * - DR-4
     - A client has 60 words queued and 68 credits at the packet buffer when
       rst_cfg_n is asserted alone. Advertising 68 free words again would let the
       packet buffer send 136 words into 68.
     - serious
     - The full advertisement follows only a reset that included rst_fab_n. After
       rst_line_n alone the fab side tops up the credits (DR-19). After rst_cfg_n
       alone no credits are sent.
     - * the testbench's packet-buffer model, which fails any run in which a
         client's held and unreturned credits exceed 128 words or 8 descriptors,
         and ends every test by draining to exactly 128 and 8
       * test=resets_fab_cfg,seed=1: rst_fab_n alone, and rst_cfg_n alone with no
         credit event allowed after it
       * test=resets_line,seed=1: rst_line_n alone
   * - DR-5
     - Client 5 has been read to word 40 of a frame on VCG 2 when firmware moves it
       to VCG 7, which starts reading the same ring. Both GFP frames are corrupt and
       words are credited twice.
     - serious
     - A client's VCG, enable and weight are read when its frame is picked. A client
       with a frame picked or in progress cannot be picked by another VCG, so a
       move takes effect at a frame boundary.
     - test=reconfigure,seed=1: 14 moves, reweights and disables under traffic,
       every frame checked at the far end, and a client parked on VCG NUM_VCG that
       must never be picked
   * - DR-6
     - The clock pins of the far north-west banks are about 341 um from the clk_line
       pin. With RVT wire at 0.55 ps/um and about 90 ps in the port buffer and AO22
       mux, insertion passes 350 ps before the regional tree.
     - serious
     - LVT or SLVT trunk, muxes and gates, the north row flipped so its clock pins
       face the central channel, and a budget of 70 + 125 + 40 + 100 = 335 ps.
     - * run rtl-cts-trial-3: the tree builder's tree, without the hand-built
         trunk, gives 357.3 to 373.7 ps and misses the limit
       * run pd-final-6 (``make clock-report`` on the routed database): with the
         trunk built along the central channel, clk_line 225.1 to 291.9 ps with
         66.8 ps of skew at SS, 149.6 to 198.2 ps with 48.6 ps at FF; pass
   * - DR-7
     - An enable register placed on the bare trunk next to its gate is clocked well
       before the leaves. It breaks the 80 ps skew limit and loses that early
       arrival from the time left for the enable decode.
     - serious
     - The ungated flops hang on balanced ungated leaves. Each unit's wake is
       decided a cycle ahead and registered next to its gate.
     - * run rtl-cts-trial-1: the enable registers sit on balanced leaves, about
         260 ps after their gates' clock pins
       * run pd-final-6 (``make clock-report``): enable registers beside their
         gates on the ungated tree, enable setup slack 346.9 to 415.1 ps at SS,
         skew 66.8 ps; pass
   * - DR-8
     - A 65-byte frame needs 5 ring words in 9.6 cycles, which is 0.52 reads a cycle
       and more than the 0.5 first budgeted.
     - minor
     - The budget is ceil(L/16) reads in (L + 12)/8 cycles. The queue reads in
       consecutive cycles and a read never waits.
     - * test=one_vcg,seed=1: 65-byte frames of two clients on VCG 7, which owns
         every timeslot, measured against 8 bytes a cycle
       * test=workload,seed=1
   * - DR-9
     - The descriptor table is 42 um tall and cannot be turned, because its pins are
       on M4, so it does not fit the central channel.
     - minor
     - It stands east of the bank rows.
     - * run rtl-flow-3: the placed-design check finds the descriptor table in its
         planned orientation and all 23 macros inside the core without overlap
       * sign-off's macros check: not covered yet, the first whole sign-off run
         will cover it
   * - DR-10
     - About 8,000 scan flops of 0.36 um2 and about 15,000 hold buffers on the
       roughly 3,000 SRAM inputs take cell area past 10,000 um2.
     - minor
     - The outline was first sized at 0.2 um2 a cell. It is now sized from the
       netlist's own cell area, the growth into scan flops, the taps and the
       macros at 53%, within the slice's 75,000 um2 (DR-31).
     - * the first synthesis (run record "First synthesis and the number of
         VCGs"): 91,651 cells at 16 VCGs and 81,607 at 12
       * run fp-1: 53.2% at the floorplan, 56% of the core after routing and
         hold repair, routed clean
   * - DR-11
     - The power-density peak in the north-west falls on a bank, which the keep-out
       must not overlap.
     - minor
     - The keep-out first stayed in the gap between the first two north pairs,
       which the first power map did not confirm (2.57 mW in its window against
       12.49 mW at the VCG FIFO memory, run power-map-1). The ingress FIFOs now
       stand west, east and south of the keep-out north-west of the centre, with
       no bank beside it, and make the hot spot there.
     - * ``make check-floorplan``: keep-out north-west of the centre, no cell,
         row or M1 to M4 supply shape in it, the three FIFOs at its sides
       * runs fp-1 and signoff-4: ``make power-map`` passes
   * - DR-12
     - The first syncs after a reset have no prediction to match and would count as
       errors. A late sync contradicts a swap that has already been taken.
     - minor
     - Lock after two equal spacings. Errors are counted and swaps taken only in
       lock, and a contradicted swap sets STATUS[4].
     - test=calendar,seed=1: ALIGN_ERRORS 0 with regular syncs after reset, a swap
       at a frame boundary with both calendars checked at the far end, a late sync
       counted once, and a contradicted swap that sets STATUS[4]
   * - DR-13
     - The master repeats a request whose acknowledge was lost in rst_cfg_n.
     - minor
     - Reads have no side effects and nothing increments automatically. CAL_SWAP is
       covered by DR-20.
     - test=resets_fab_cfg,seed=1: rst_cfg_n alone at 10 points of an access to
       STATUS_CLEAR, ID and CLIENT, each access repeated and its result checked
   * - DR-14
     - A legal null last beat would shift a client's later frames by one word and
       leak a credit.
     - minor
     - Null last beats are dropped with their credit returned at once, frames with a
       hole are discarded and counted, and the descriptor keeps the length in bytes
       and in words.
     - test=reconfigure,seed=1: null last beats, frames of one null beat, holes in
       middle and last beats, and a hole followed by a null last beat, with
       DISCARDED and NULL_BEATS checked against what was sent
   * - DR-15
     - An idle pattern repeated before the calendar is loaded does not form idle
       frames on every member, because each member always sits in the same lane.
     - minor
     - All lanes carry the fill byte 0x00 until firmware enables the
       distributor, and the far-end receivers stay out of delineation until then.
     - * every testbench run: the far-end checker fails any beat that is not 0x00
         while the distributor is disabled, and starts each stream at the first
         enabled beat
       * test=calendar,seed=1: an enable written and cleared between two frame
         starts, which must have no effect
   * - DR-16
     - A client on a one-STS-3c VCG frees about one word per 1,000 cycles, so the
       packet buffer must interleave beats of different clients, which the
       interface did not allow. After rst_line_n alone, dropping beats up to the
       next tlast on the stream would drop another client's frame.
     - serious
     - Frames of different clients may interleave beat by beat. Frame assembly and
       the drop-to-tlast state are per client. After rst_line_n alone the rest of
       every frame in progress is dropped.
     - * test=resets_line,seed=1: beats of 32 clients interleaved over 12 VCGs of
         unequal size, and rst_line_n alone in mid-interleave
       * test=mixed,seed=2: frames of 1 to 2,048 bytes with gaps on both sides
   * - DR-17
     - A swap removes the last timeslot of a VCG while one of its client's frames is
       in progress. The VCG's FIFO is not read again, the frame does not end, the
       busy state stays set, and the client hangs.
     - serious
     - When a VCG named in one full calendar cycle is missing from the next, its
       current and picked frames are aborted with their credits returned and busy
       cleared, its FIFO and window are emptied, and its context returns to an idle
       frame with a scrambler state of 0. Firmware moves the VCG's clients to other
       VCGs before the swap.
     - * test=flush,seed=1: six VCGs and then the other six lose every timeslot
         under traffic, with ABORTED, the credits and the restart of every VCG
         with idle frames checked
       * test=calendar,seed=1: a swap takes every timeslot from VCG 3 while it
         holds a frame in progress and a picked frame
   * - DR-18
     - One client alone on a VCG that owns the line sends eight 64-byte frames and
       then a 1,536-byte frame. If a frame needed a descriptor credit to start, the
       long frame would wait for the short ones to be read, and the line would
       carry about 66% of its rate.
     - serious
     - Only a frame's last beat needs and spends a descriptor credit. The
       descriptor credit comes back when the reading of its frame starts.
     - * test=one_vcg,seed=1: bursts of 64-byte frames and then 1,536-byte frames
         on VCG 7, which owns the line, and 1,536-byte frames of one client alone,
         each measured against 8 bytes a cycle
       * test=workload,seed=1
   * - DR-19
     - rst_fab_n clears the packet buffer's credits and the block starts to
       advertise. An rst_line_n that follows cuts the advertisement off, and
       returning only the credits spent since then returns none. A client is left
       with no credits and hangs.
     - serious
     - The fab side tracks, per client, the credits that the packet buffer holds,
       keeps them through rst_line_n, and after rst_line_n alone tops each client up
       to 128 words and 8 descriptors.
     - * test=resets_line,seed=1: rst_fab_n and then rst_line_n 800 ns apart, with
         the credit checks of DR-4
       * other spacings: not covered yet, more spacings in test=resets_line will
         cover them
   * - DR-20
     - Firmware writes the calendar swap and loses the acknowledge in rst_cfg_n. Its
       repeated write arms a second swap, which restores the old calendar at the
       next frame.
     - serious
     - The swap write names the bank to make active. A write that names the bank
       already active or already armed does nothing.
     - test=calendar,seed=1: a CAL_SWAP write cut by rst_cfg_n and repeated, and
       repeated again after the swap, with STATUS, the CAL_SWAP read-back and the
       far-end data checked
   * - DR-21
     - Every client sends 64-byte frames and one VCG holds 700 of the 1,536
       timeslots. The eleven small VCGs ask for their next frames almost together,
       and the scheduler's round robin served the large VCG after all of them,
       about 33 cycles later, while its frame lasts 14 to 22 cycles. It sent idle
       frames, and the block gave 7.92 bytes a cycle.
     - serious
     - The scheduler keeps an order over the VCGs: the VCG searched most recently
       goes first, and a VCG with no eligible client goes last. A VCG cannot ask
       again until its pick is delivered, so the small VCGs still get their turn.
     - * test=short_frames,big=700,seed=1: 8.00 bytes a cycle; the same run reads
         7.9163 on the previous scheduler
       * test=client_writes,seed=1: 64-byte frames on a VCG that owns every
         timeslot while 176 CLIENT writes make the idle VCGs search and find
         nothing; 8.00 bytes a cycle, and 7.95 with the last-place rule for a
         fruitless search taken out
   * - DR-22
     - A VCG is flushed while whole frames sit in its FIFO and window, their
       tails already past the encapsulator. They are dropped with the FIFO, and
       ABORTED counts only the frame in progress and the picked next frame
       (abort_tail on the frozen RTL: ABORTED reads 0 where 6 frames never came
       out whole).
     - serious
     - The distributor keeps a frame-end mark for each VCG FIFO word and window
       word, and a flush adds every frame whose last byte was not yet sent on
       map_data. Every frame taken on s_axis is then sent whole, discarded,
       aborted or still queued (interface specification, section Flush).
     - * test=abort_tail,seed=1: two flushes with whole frames in the FIFO and
         window, ABORTED equal to the frames that never came out whole (6 of 6)
       * test=flush,seed=1 and test=calendar,seed=1: the same accounting, exact
         (15 of 15 in flush; 11 on the frozen RTL)
   * - DR-23
     - The block is idle after reset, with no client and the distributor
       disabled. The encapsulator's gate stays open, because its wake holds
       every VCG's standing request for a next frame, and the queue's gate stays
       open because its wake holds the other regions' enables. The mutants
       clocks.sv:96 (ingress gate held open) and clocks.sv:108 (queue gate
       opened a cycle late in reset) survive every run.
     - minor (power)
     - Each gate closes after its region has been idle for a stated number of
       cycles (4 to 16), and each unit asserts that rule and that its gate is
       open in every cycle after its reset (design specification, section Gate
       enables).
     - * every run: the four units' gate assertions; clocks.sv:96 fails in every
         run
       * test=resets_line,seed=1: rst_line_n while the block is idle, after the
         gates have closed; clocks.sv:108 fails there
   * - DR-24
     - The credit return time was not specified, and the loop's figure rested on
       an assumed T_pick. A two-cycle delay of one client's credit reports
       (mutant ingress_line.sv:502) left line rate at 7.995 bytes a cycle and
       survived.
     - minor
     - The interface specification gives the return time of a one-beat frame's
       credits in an idle block (22 to 24 clk_fab cycles) and the packet buffer's
       bound for line rate (20 clk_fab cycles, lost from 21), both measured.
     - * test=one_vcg,seed=1: 64 one-beat frames returned in 22 to 24 cycles, and
         1,536-byte frames at line rate with the packet buffer answering in 20
         cycles; the mutant returns in 21 and fails
   * - DR-25
     - A CLIENT write enables a client on a busy VCG. The write takes effect in
       clk_line before cfg_ack, so a frame can be picked on the new VCG before
       the acknowledge, and the checker, which took the write at cfg_ack, would
       name the wrong VCG. The scheduler also took the weight a cycle after the
       enable and VCG, so one pick could mix the old and the new value.
     - minor
     - A write takes effect at one frame boundary of the client between cfg_req
       and cfg_ack, all fields together (interface specification, section
       Scheduling), and the checker places that boundary in the client's frame
       order. The scheduler takes the weight with the enable and VCG.
     - * test=client_moves,seed=1: 60 enables and moves of a backlogged client
         between two busy VCGs, 1,033 frames checked; the checker fails on a
         wrong VCG and on a scheduler that applies the write a frame late
   * - DR-26
     - The hot spot rule rests on estimates. Most of the hot spot's power is the
       three ingress FIFOs' own, from typical-only views and the limits'
       figures. With windows of 25 to 35 um the hottest point lies over the VCG
       FIFO memory, and the section wrongly said that the ingress FIFOs draw the
       most for their size (the VCG FIFO memory draws 8.9 mW, they 8.0).
     - minor
     - The window is the keep-out with 7.5 um around it, and the map prints the
       next hottest point and, for information, the hottest point with windows
       of 60 to 100 um. The text names the four register files as the densest
       macros. The estimate itself stays, as for the drop.
     - * run fp-1: hottest point 4.4 um from the keep-out's centre (16.13 mW),
         next 12.95 mW at the VCG FIFO memory
       * run signoff-4: ``make power-map`` passes, hottest point 5.2 um from
         the keep-out's centre (15.92 mW), next 23% below
   * - DR-27
     - The first rule passed a hottest point up to 20 um from the keep-out's
       centre, 7.5 um outside the keep-out, and the section quoted a figure
       that the committed script could not reproduce.
     - minor
     - The hottest point must lie inside the keep-out itself, and every figure
       comes from ``make power-map`` on a routed layout and sign-off's
       instance power.
     - * run power-map-2: pd-final-6 fails the rule
       * runs fp-1 and signoff-4: pass
   * - DR-28
     - The first route of fp-1 ends with two M5 shorts. The obstruction that
       keeps vias off the east FIFO's pin edge covers a supply strap (x 55.38 um
       inside the edge at x 54.78 to 55.78 um).
     - serious
     - The route script leaves the straps that cross a pin edge out of the
       obstruction.
     - * run fp-1, second route: no violation; every later layout the same
   * - DR-29
     - The trunk and budget tables no longer describe the layout. The farthest
       sink is about 380 um from the clk_line pin, against the 270 um budgeted,
       the gates sample their enables 190 to 210 ps ahead of the leaves, not
       140, and the VCG FIFO memory's write clock, 58 um from the nearest leaf,
       is the latest pin (skew 69.8 ps at SS, 8 ps less margin than before).
     - minor
     - The trunk plan is generated from the routed layout by ``make
       trunk-plan`` and shown in the design specification for the closing run,
       which fails at 350 ps or 80 ps. The budget table stays as the plan, with
       the measured figures beside it.
     - * run signoff-4: ``make trunk-plan`` passes, clk_line skew 74.9 ps at SS
   * - DR-30
     - The design specification's section Power and IR drop still placed the
       keep-out between the north bank pairs.
     - minor
     - Rewritten for the new floorplan, with the drop of the layout.
     - * run fp-1-ir: 1.45% on VDD and 1.53% on VSS at the south FIFO
   * - DR-31
     - The die has 562 um2 of margin under the slice's 75,000 um2 at NUM_VCG =
       12, about a fifth of a VCG's area, so larger settings do not fit, and the
       plan still said that 12 to 16 work. The RTL changes of DR-22 to DR-25 then
       added 3.8% of cells, and 53% would need 75,349 um2.
     - minor
     - The outline is held to the slice's die where 53% would exceed it, and
       the start (53.5%) is checked to stay within 1 point of 53%. The
       specification states that only NUM_VCG = 12 fits the slice as built.
     - * run fp-2: 53% needs 75,349 um2
       * runs pd-final-7 and signoff-4: die 74,902 um2 at 53.5%
   * - DR-32
     - The path opened 0.036 um (half a wire and the plain spacing) beyond its
       outer tracks, x 36.168 to 36.960 um. The technology applies the
       wide-wire spacing of 0.072 um to an obstruction, so a chip router keeps
       its wires 0.072 um from the abstract's obstruction beside the path, and
       the router's rule check flagged the two outer tracks: 14 of 16 could be
       used, 13 on a track grid offset by 0.030 um, as a slice abutting another
       has (the die is no whole number of M5 pitches). The plan also claimed
       room to shield the eight wires, which needs 17 tracks.
     - minor
     - The path opens 0.084 um beyond its outer tracks (half a wire and the
       wide-wire spacing), x 36.120 to 37.008 um: 16 tracks on the block's
       grid, 15 on one offset by 0.030 um. The specification drops the
       shielding claim and tells the chip to keep the block on its M5 track
       grid.
     - * run eco-path-2: the opening x 36.120 to 37.008 um
       * run signoff-5: the monitor trial finds 16 usable tracks and routes
         eight wires with 0 violations
   * - DR-33
     - The plan gave the monitor the block's M5 straps for its supply, but no
       figure for it. A tap midway between the M6 crossings sees about 6.5 ohm
       to the grid on each rail, and five taps, one on each strap piece, about
       1.3 ohm together: 14.3 mA gave 19 mV (power grid analysis of the block
       with probe loads, made in the review, with the flow's resistances for
       M8 and M9, not sign-off's). The block's own drop moved by at most
       0.32 mV.
     - minor
     - The specification and the integration guide tell the chip to tap each
       strap piece under its V5 vias with several cuts, and to keep the
       monitor's current within 5 mA (7 mV, 1% of VDD).
     - * the review's estimate only; no run of the project measures the
         monitor's drop, and the block's drop analysis leaves it out
   * - DR-34
     - The new M5 supply pin shapes exist in the abstract only. The abstract
       check compared every pin's shapes with the DEF's, where VDD and VSS have
       M8 and M9 shapes alone, and it required each obstructed layer to cover
       the outline, so it would fail the new abstract; putting the shapes into
       the DEF instead would break the frozen pins.
     - minor
     - The DEF is left alone. The abstract check takes the expected pieces
       from the DEF's M5 straps over the keep-out and the opening from its M5
       blockage, and requires the obstruction, the opening and the pieces to
       cover the outline exactly. It fails on release 1.0's abstract against
       the ECO's DEF (14 faults).
     - * run signoff-5: ``make views`` passes the abstract check, and the
         frozen pins pass
   * - DR-35
     - The plan called the north edge the nearest. The west edge is 22 um from
       the keep-out, against 56 um to the north edge.
     - minor
     - The specification gives the reasons for the north: M5 runs north and
       south and is reached by one V4 via inside the keep-out, the west FIFO
       spans the keep-out's height, and a path west would run on M6, need an
       M5 opening for each via and meet the west pins.
     - * design specification, section Monitor connections
   * - DR-36
     - The plan put the ports' hold guard into the constraint files as a Tcl
       variable. The views' script adds the reference arrival to each delay
       value it reads, so it would stop on the variable's name, and a
       stand-alone SDC that kept it would depend on a variable in the chip's
       session.
     - major
     - The constraint files keep the specification's minimum of 0. The flow
       reads them through a wrapper that lowers each port's minimum delay by
       PORT_HOLD_GUARD in the two repair steps only (``read_modes`` in the
       flow's corner setup).
     - * runs signoff-8 and signoff-10: ``make views`` passes the stand-alone constraints'
         check at SS, TT and FF
   * - DR-37
     - Clocking the SRAMs 45 ps ahead of their registers would break the
       80 ps skew limit at SS, which counts the macros' clock pins: release
       1.1 had 5 ps of margin, with a gate enable register earliest.
     - major
     - Confirmed on the routed trials: every lead that saved hold cells made
       an SRAM the clock's earliest pin and the skew 104 to 120 ps at SS, and
       no bound on the placement's estimate kept both. The lead is dropped.
       The SRAMs hang on their register trees as in release 1.1, and hold
       repair may use the kit's delay cells for their inputs' 50 ps of hold
       (HB3xp67 and HB4xp67 from run power-4 on).
     - * runs hold-4, hold-5, hold-7 and hold-8: skew 109.0, 104.1, 111.9
         and 119.9 ps at SS (run record "Hold recovery trials")
       * runs signoff-8 and signoff-10: the clock report at SS and FF
   * - DR-38
     - The lead was set against the first register on the SRAM's nearest
       leaf, not against the registers that write it, with placement
       estimates at SS in whole tree levels, and a shorter common clock path
       gives less pessimism back. The SRAMs' views are typical only, with no
       pulse-width figure.
     - minor
     - The lead is dropped (DR-37), so the SRAM clock pins are balanced with
       their registers as before. The SRAM figures stay marked as estimates.
     - * runs signoff-8 and signoff-10: hold at every corner in both modes
   * - DR-39
     - A 14 ps margin rested on endpoints that release 1.1 had repaired to
       20 ps. Endpoints with long wires read up to 22.4 ps worse in sign-off
       than at global route.
     - minor
     - The margin was checked on a layout repaired to 14 ps before it was
       set: sign-off's worst hold on run hold-1 was +12.8 ps at FF, so no
       endpoint lost more than 1.2 ps from the repair's target. The margin
       is 10 ps.
     - * run hold-1: ``signoff run --only slack``, hold +12.8 ps
       * runs signoff-8 and signoff-10: hold at every corner in both modes
   * - DR-40
     - A 6 ps port guard, with the 14 ps margin, left about 1 ps over the
       18.7 ps by which sign-off read the scan inputs worse than the flow on
       run pd-final-2.
     - minor
     - The ports keep 20 ps in the flow, as in release 1.1: the 10 ps margin
       and a guard of 10 ps.
     - * runs signoff-8 and signoff-10: port hold in both modes at SS and FF
   * - DR-41
     - Shift mode times hold into every register's D pin, which no register
       takes while scan_en is 1. Those paths cost buffers on functional paths
       against the 97 ps of shift skew, and they stand for no capture test,
       because capture is no mode of the specification.
     - minor
     - The shift constraints drop hold on the paths from a register into
       another's D pin, with the reason beside the line. Paths from the ports
       keep their hold check, which sign-off requires of every clocked port.
       ``make check-shift-select`` shows every register's select at 1 under
       the shift constraints (18,046 registers), and fails in func.
     - * runs signoff-8 and signoff-10: shift hold and the exceptions check
       * ``make check-shift-select`` in ``make signoff``
   * - DR-42
     - Ordering the chains by regional tree keeps the crossings between trees
       few, but the new neighbours may still miss hold within a tree, where
       the shift skew reaches about 85 ps. No lockup latch is added, the scan
       shift simulation has no delays, and the tester's chain lengths may
       change.
     - minor
     - The chains keep their lengths and their scan_in pins (DR-44), and
       their ends follow the placement (DR-46). Hold within a tree is left to
       repair and judged by sign-off in shift. The chain table in the
       integration guide is regenerated from the final layout.
     - * runs signoff-8 and signoff-10: shift hold at SS and FF, the scan shift simulation of
         every chain, the floorplan check's chain rules
   * - DR-43
     - With the path built in the floorplan, the chip may already route to
       release 1.1's abstract, and the ECO's target would add the path again.
     - minor
     - The ECO and its configuration are retired. The path is derived by the
       same rules and lands at the same place, and the abstract is compared
       with release 1.1's.
     - * runs signoff-8 and signoff-10: the abstract check, the final floorplan check with the
         path and the monitor trial
   * - DR-44
     - The chains were wired to the scan_in pins in the order of their first
       flops' x. The serpentine moved those flops, and on run power-1
       scan_in[8] took the 92 flops of clk_cfg and scan_in[9] 2,106 of
       clk_line, against the integration guide's table. Two chains' first
       flops lay about 1 um apart in x, so the map rested on a near tie.
     - major
     - ``SCAN_CHAIN_DOMAINS`` names the domain of each scan_in, the stitch
       step stops if it disagrees with the chains' shares, and a domain's
       chains take its parts in turn.
     - * the floorplan check's chain rules, which fail run power-1 on chains 8
         and 9 and pass runs hold-14 and power-5
   * - DR-45
     - The floorplan check and the scan shift simulation take each chain's
       length and domain from the netlist, so neither caught DR-44. The
       number of links between regional trees is printed by the stitch step
       and held by no check.
     - minor
     - The floorplan check holds each chain's domain to
       ``SCAN_CHAIN_DOMAINS`` and the chains of a domain to within one flop of
       each other. It now holds the crossings too: it traces each scan flop's
       clock in the DEF through the clock buffers to its regional gate or root
       mux, counts each chain's links between flops of different trees, and
       fails when they total more than ``SCAN_TREE_LINKS`` (4, one per
       boundary between clk_line's five trees) or a flop's tree is unknown.
     - * the floorplan check on runs power-1 (fails) and power-5 (passes);
         the crossings: the floorplan check on run fast-1's placed, tree and
         final DEF (4 links, passes), on a copy with two flops of the dist
         and encap trees swapped between chains (8 links, fails), and on
         run fast-3
   * - DR-46
     - DR-42's fix said the chains keep their ends, but nine of the ten chain
       ends move with the serpentine, and the specification still described
       the two-stripe order.
     - minor
     - The design specification (section Scan) and the integration guide
       describe the serpentine and the fixed scan_in map, and take the chain
       table from run power-5. The chains' ends are left to the placement, as
       their order is, and the shift paths to scan_out are timed by sign-off.
     - * run signoff-10: shift setup and hold at SS and FF, the scan shift
         simulation of every chain
   * - DR-47
     - The stitch step printed each chain's link length before the last flop
       was moved off a synchronizer's first stage, so the figure did not
       describe the chain that was wired.
     - minor
     - The length is taken after the move.
     - * run power-5's placement log (42,121 um of links in all)

Two limits of the design as built were found in the RTL after the review, and the
specifications state them:

- NUM_VCG from 17 to 20 gives each VCG a FIFO of 6 words, which runs dry for a VCG
  that is read in every cycle (the window model run, section Window size). Only 12
  to 16 are supported, and NUM_VCG is 12.
- The fix of DR-17 relies on firmware. A client that is left on a VCG that loses
  its timeslots, or is moved to a VCG that has none, is picked there and waits with
  its frame until that VCG has timeslots again (interface specification, section
  Flush).
