First flow run on the RTL
=========================

The flow was switched to the RTL as soon as the top elaborated. From a clean
build folder the targets took 15 s (synthesis), 3 s (floorplan), 24 s
(placement with its timing report), 11 s (trial tree) and 4 s (floorplan
check).

Synthesis
---------

The netlist holds 93,096 cells, 23 of them macros, and 19,003 registers, with
38,018 um2 of cell and macro area. The synthesis estimate of the layout put
clk_line 234 ps short of its 803.7 ps period.

That is nearly twice the 50,000 cells of the architecture plan (section First floorplan), so the outline grew with it to a
core of 352.728 x 235.170 um (93,073 cells at 0.2 um2 and 25,351 um2 of
macros, at 53%).

Keep-out site
-------------

The plan placed the keep-out at y 150 to 175 um in a 211 um core. In the
taller core the north bank row starts at y 151.2 um, so that site would stick
out of the row into the central channel. The keep-out now keeps the plan's
place within the row, 23 um above its lower edge (y 175.25 to 200.25 um), and
x 95 to 120 um between the first two north pairs.

The first floorplan then failed its grid check::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 2 part(s) with 2 cell and 0 block pins.
    The largest: (95.040, 175.230) - (95.148, 175.509) um

The row just below the keep-out kept a rail on the keep-out's edge, whose via
to the M5 straps fell into the M1 to M4 blockage. The rows are now cut one
row beyond the keep-out at top and bottom, and the grid is whole.

Chains
------

The floorplan check then found 3,136 flops left off two chains. The timing
repair had put a CKINVDCx14 inverter into a chain, which the check did not
take as a repeater. It does now, and the ten chains are whole: one of 1,111
flops on clk_fab, one of 92 on clk_cfg and eight of 2,225 on clk_line.

Placed timing
-------------

Slow corner, 5% derates, the constraints' uncertainty, ideal clocks,
placement parasitics, no timing repair:

=========  ==================  =================================================================
Clock      Worst setup slack   Worst path
=========  ==================  =================================================================
clk_line   -142.7 ps           u_encap.frame_done_client[3] to u_sched.search_stale
clk_fab    +84.7 ps            u_ingress_fab.event_client[4] to u_ingress_fab.pending_words[23][7]
clk_cfg    +1759.9 ps          u_regs.u_port.cfg_rdata[20] to the cfg_rdata[20] pin
=========  ==================  =================================================================

1,622 clk_line endpoints fail, with -91.7 ns in total. Hold is met (+18.0 ps).
Grouped by register, the worst clk_line paths are:

========  =====  ======================================================
Slack     Ends   From, to
========  =====  ======================================================
-142.7    1      u_encap.frame_done_client to u_sched.search_stale
-129.2    56     u_queue.low_stage3 to u_encap.e5_compact
-98.8     121    u_dist.u_refill.read_vcg to u_encap.cur_words_left
-98.5     107    u_dist.u_refill.flush_vcg to u_encap.cur_len
-94.0     11     u_dist.u_refill.q_uncovered to u_dist.u_refill.ahead
-91.4     34     u_dist.since_sync to u_dist.u_refill.lookahead_pointer
-91.0     30     u_sched.tried to u_sched.search_eligible
========  =====  ======================================================

The paths from the distributor's refill into the encapsulator run through
about 30 gates in one cycle. They need a pipeline stage in the RTL, since
placement cannot win 100 ps on them.

What was not checked
--------------------

No timing repair was run, and hold was not judged after the trial tree.
