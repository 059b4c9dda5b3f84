ABORTED at NUM_VCG = 16, and the checks at 16
=============================================

With NUM_VCG = 16, a flush left out of ABORTED every frame whose last byte
was in the flushed VCG's window. The distributor's refill moves a FIFO word's
frame-end mark to its window word when it reads the word, but only while the
read address lies inside the VCGs' FIFO words::

    assign read_in_fifo = read_address_q < 7'(FIFO_WORDS);

At 16 VCGs FIFO_WORDS is 128, and ``7'(128)`` is 0, so no mark reached a
window. Commit 8a2264a widens the comparison by one bit. Every other
``N'()`` cast of a parameter or a loop index in the RTL was read against its
largest value for NUM_VCG from 12 to 16, and none loses bits. Until then no
check built any NUM_VCG but 12: the locked testbench fixes 12, and sign-off,
the layout and CI use the default.

At 12 the mended comparison gives the same logic. Synthesis of the mended RTL
(``make synth`` on 8 threads) wrote a netlist byte-identical to that of a
clean checkout of commit 2e50a5c, release 1.3's, so the flow rebuilds run
fast-3's layout unchanged, and ``make equiv`` proved the placed netlist equal
to the mended RTL (exit 0 after 19 s).

Checks at 16
------------

Three checks now run at NUM_VCG = 16 in ``make vcg16``, in CI and in
``make signoff``:

- The flush test (``tests/flush_window``) sends one client frame of 20 to 500
  bytes and up to four short ones on a VCG v, waits for their credits, swaps
  v's timeslots away and compares ABORTED with the frames that its own lane
  decoder never saw whole. Its 11 cases take v from 3 to 15 with 1 to 256
  timeslots, at 8 seeds, and some of them time the swap so that a dropped
  frame ends in the window. It ends ``89 passed, 0 failed`` on the mended RTL
  and ``47 passed, 42 failed`` on 2e50a5c's (``tools/flush_window.sh --rtl
  2e50a5c``). Each failing case was short by one for each dropped frame that
  ended in the window.
- The top-level testbench's twelve runs at 8 seeds each, from a copy that
  ``tests/bench_vcg/port_bench.py`` ports to 16 VCGs. Its size lists get 16
  entries summing to the same totals. At counts other than 12, the swap write
  of ``swap_flushing`` waits for the bench's frame window, because the CLIENT
  writes ahead of it move 16 VCGs' clients and push it past that window (it
  landed at beat 716 on every seed). At 12 the copy differs from the locked
  bench only in the instance's parameter. On 2e50a5c's RTL, test=flush at 16
  fails at seeds 2 and 5 of 1 to 8 (ABORTED 13 for 14 frames, and 10 for 11).
- Synthesis at NUM_VCG = 16 (``make synth-vcg16``): 95,484 cells and
  38,538 um2 with the macros, against 36,829 um2 at 12, and the same 23
  macros. It raises one warning that 12 does not, on the reset synchronizer
  before cfg_ack giving x from power-up in the cells' model, which was left
  alone. An unknown parameter name stops it (seen with ``NUM_VCGS``).

==========================================  ==============  ======================
Run at NUM_VCG = 16                         Mended RTL      RTL of 2e50a5c
==========================================  ==============  ======================
Flush test, 89 checks                       all pass        42 fail
Testbench runs, 12 runs at 8 seeds          91 pass,        test=flush seeds 2, 5
                                            5 listed misses fail as well
Synthesis                                   95,484 cells    not run
==========================================  ==============  ======================

test=abort_tail
---------------

The ported bench's test=abort_tail fails at 16 at seeds 1 to 4 and 6, and
passes at 5, 7 and 8. The failing line is, at seed 1::

    [92848.000 ns] ERROR ABORTED reads 6 but 13 frames taken on s_axis were never sent whole

A trace of seed 1 showed client 0's frame 142 finishing in the encapsulator on
slow VCG 0 (16 timeslots), a CLIENT write moving client 0 to VCG 1, frames
144 and 145 leaving on VCG 1, and frame 142 leaving whole on VCG 0 after
them. The interface specification lets a client be picked on another VCG once
it has no frame picked or in progress on the old one, and the block does
that. The bench's checker takes one client's frames to reach map_data in
order, so it counted 142 and the frames after it as lost, then as sent. It is
not a fault at 16: the locked bench itself fails in the same way at 12, where
a copy differing only in the instance's parameter failed test=abort_tail at
seeds 2, 3 and 4 (ABORTED 7, 6 and 5 for 13, 13 and 12 frames) and passed at
seed 1, the only seed of its design file. A probe over seeds 2 to 25 at 12
failed 17 of them. The runs at 16 stay in as misses listed in
``tb/pending``, which the script holds to failing: with a row added for seed
5, which passes, it ended ``0 passed, 4 listed misses, 1 failed`` and exit
1.

Whether a client's frames must reach map_data in order across a move, or only
on each VCG, is not settled by the specification ("A client's frames go out
in the order they arrived" beside the eligibility rule). Either the checker
accepts this order, or the block holds a moved client until its frames have
left the old VCG's FIFO and window.

Also run once, not in CI: the ported bench at 13 passed all twelve runs at
seed 1, and at 14 and 15 it failed only test=abort_tail, in the same way.

What was not checked
--------------------

- The flush test tests only the part of ABORTED that counts frames in the
  FIFO and the window: every case waits for the credits first, so no frame is
  in progress or picked at the flush. It has one client a case, map_req never
  pauses, and a reset separates the cases. Its labels of window and FIFO come
  from the design specification's refill rule and feed only its printout and
  its coverage check.
- At 16, test=flush counts 9 in ABORTED after 16 flushes where it needs at
  least 8, a thin margin.
- The listed misses of test=abort_tail would also hide any other failure of
  that test at those five seeds; seeds 5, 7 and 8 still gate.
- Nothing at 16 goes through gate-level simulation, mutants, coverage,
  equivalence or layout, and settings 13 to 15 are in no check.
