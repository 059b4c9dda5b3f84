Testbench and mutants at twelve VCGs
====================================

The testbench was first written for sixteen VCGs and passed all its runs on
the RTL of that setting. Once NUM_VCG became 12, six of its seven runs failed:
VCGs 12 to 15 no longer exist, so the clients that the bench mapped there
never delivered a frame and their credits stayed spent::

    fail run/test=workload,seed=1: BENCH FAIL ... ERROR line rate not held: 6.2913 bytes a cycle
    fail run/test=reconfigure,seed=1: BENCH FAIL ... ERROR the packet buffer could not send its frames (credits missing)

The bench now takes the design's count of twelve. The workload spreads every
client over all twelve VCGs, of unequal sizes, and the tests of an
out-of-range VCG use VCG 12. A new run (test=flush) puts each VCG in a single
lane, then takes every VCG's timeslots away under traffic and restores them.

Sign-off's function checks on commit 923f921 (``--only lock,design,bench``
and ``--only mutants``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        13 of 13 items passed, 56 s
    figures: bench_gfp_bytes_per_cycle=8 bench_map_latency_cycles=6
    PASS  mutants      2 of 2 items passed, 303 s

The eight runs take 15.0 s of simulation together. Mutants: 27 of 30 caught
over all modules (bar 26) and 17 of 20 in control logic (bar 14).

Surviving mutants
-----------------

========================================  ==================================================
Mutant                                    Why it survives
========================================  ==================================================
ingress_line.sv:502, report_dirty term    only delays credit returns; 8.00 still holds at
                                          the packet buffer's allowed delay
ingress_fab.sv:252, credit round robin    only changes the order of credit events, which
                                          the specification leaves free
clocks.sv:108, en_queue in reset          opens the gate one edge later, which a reset of
                                          the minimum length still covers
clocks.sv:96, en_ingress stuck at 1       keeps a clock running (power only)
sched.sv:159, VCG search pointer          changes only the order in which VCGs are searched
ingress_fab.sv:344, pending reset         needs a credit return pending at rst_fab_n, a
                                          scenario not yet in the bench
========================================  ==================================================

The credit loop was also measured: with one client alone at 1,536-byte
frames, line rate holds while the packet buffer sends within 20 clk_fab
cycles of a credit (8.00 at 18 to 20, 7.97 at 21, 7.53 at 26). The
interface specification gives the packet buffer about 18 clk_fab cycles,
and the bench's packet buffer answers within 18.

Not covered: the scan shift through the chains, gate-level simulation, a
random start state in the sign-off bench, and the saturation of the status
counters at 0xFFFF.

Later runs
----------

A scenario with rst_fab_n inside the credit top-up after rst_line_n now
catches the pending-reset survivor (ingress_fab.sv:344), and a ninth run
(test=short_frames) sends 64-byte frames from every client with VCG 0 holding
700 timeslots. That run found the scheduler fault of DR-21 (7.9163 bytes a
cycle on the old scheduler) and passes on commit a9e1cf6. There, sign-off's
function checks give::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        14 of 14 items passed, 69 s
    PASS  mutants      2 of 2 items passed, 276 s

with 11.5 s of simulation for the nine runs. The survivors of that draw are
ingress_line.sv:502 and clocks.sv:108 and :96 (as above) and sched.sv:123
(``pick_now`` in the logic of ``missed``), which is new with the changed
scheduler and has no better test yet.
