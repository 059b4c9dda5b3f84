A client's frame order across a CLIENT move
===========================================

The interface specification, section Scheduling, now says that a client's
frames go out in the order they arrived on each VCG, and that after a CLIENT
write moves the client its frames on the new VCG can leave before those
picked for the old VCG have left it. The block does this and the RTL is
unchanged. The reference model's far-end checker took one client's frames to
reach map_data in order across VCGs. It counted a frame overtaken in this way
as lost, and then matched it, when it came out on the old VCG, against
nothing or against a later frame of the same bytes (one-byte frames of a
client are all alike).

The checker's rule
------------------

When a frame comes out on VCG v under CLIENT setting h, each earlier frame of
its client that it skips is held for the VCGs of the settings, from that of
the client's last frame in order up to h - 1, that it can have been picked
under: the VCG differs from v, the write after that setting acknowledged after
the frame's last beat was taken, and the VCG's stream has not stopped since
that write acknowledged. A skipped frame with no such VCG is missing, as
before. A frame held for a VCG comes out only there, and a frame coming out on
a VCG is matched first against the frames held for it, in their order. Held
frames lose a VCG when a later frame of their client comes out on it, when its
stream stops (a flush or a line reset), and once they have none left they are
missing as their fate says. Nothing else changed.

The model's self-test gained 21 checks of this rule: four orders that must pass
(the case of the specification, one-byte frames in both orders, flushed held
frames counted as aborted), a held frame that must stay owed, and eight bad
inputs that must fail: two frames swapped on one VCG, with and without a
write that keeps the VCG; a late frame after the old VCG stopped, before and
after the later frame came out; on a VCG the client never had; taken after
the move's cfg_ack; on a VCG before the last frame's setting; behind a later
frame on the old VCG. ``model/order_mutants.py`` (in ``make
model-selftest``) then builds the self-test on nine mutants of the rule, each
dropping or widening one of its conditions:

==========================================================  ==================
Model                                                       Self-test
==========================================================  ==================
as committed                                                55 passed
mutant 1, an old setting ended before the frame was taken   1 failed, killed
mutant 2, the old VCG's stream stopped after the move       2 failed, killed
mutant 3, old VCG equal to the new one                      1 failed, killed
mutant 4, a held frame taken on any VCG                     3 failed, killed
mutant 5, held frames not ruled out by a later frame        1 failed, killed
mutant 6, a stop does not rule out the held frames          1 failed, killed
mutant 7, every skipped frame held                          8 failed, killed
mutant 8, settings before the last frame's in order         1 failed, killed
mutant 9, no frame held                                     7 failed, killed
the model of commit f29aef6 (the checker before this rule)  7 failed
==========================================================  ==================

In a first draft, mutants 3 and 8 survived. The two bad inputs on a write that
keeps the VCG and on a setting before the last frame's were added, and they
kill them. A mutant that matched a frame once held in frame order survived
as well. It was dropped from the list, because the frames that it would match
are settled as missing before each match, which makes it equal to the model.
The model of f29aef6 lacks two of the self-test's calls, so its run counted
all delivered frames for the late ones and stopped the receiver for a stream
stop. It failed 7 of 55 checks: three of the four orders that must pass (the
flushed held frames pass, since it counts them as aborted too), the held frame
that must stay owed, and the two late counts. In the first order it reported
client 0's frame 1 "missing from VCG 1's stream" and then "never sent".

Runs
----

``tools/bench_vcg.sh`` on 7 cores each, copies of the top-level testbench
that differ from the locked one at 12 only in the instance's parameter:

====================================================  ================  ================
Runs                                                  NUM_VCG = 12      NUM_VCG = 16
====================================================  ================  ================
design file's 12 runs at seeds 1 to 8                 96 passed         96 passed
test=abort_tail, client_moves, flush, resets_fab_cfg  100 passed        100 passed
at seeds 1 to 25
====================================================  ================  ================

Before, test=abort_tail failed at 12 at seeds 2, 3 and 4 (17 of seeds 2 to
25 in a probe) and at 16 at seeds 1 to 4 and 6. At 12 seeds 2, 3 and 4 now
read ABORTED 7, 6 and 5 with as many frames missing, where the checker counted
13, 13 and 12. The checker's new line counts the frames that came out on
their old VCG after later ones of their client. In test=abort_tail at seeds 1
to 25 at 12 it counts 23 frames in 17 runs, the same 17 seeds that failed
before, and in test=client_moves none. The rows of ``tb/pending`` for
test=abort_tail at 16 are gone, since those runs now pass.

``make function`` (sign-off's lock, design, bench, mutants and coverage
checks with the standard grade's configuration) passed on the new checker:
bench 17 of 17, 100% of lines and 98.8% of branches, 29 of 30 mutants caught
with the same survivor as before (``rtl/dist_refill.sv:532``), and
bench_gfp_bytes_per_cycle 8 (row frame-order-function of ``runs/runs.csv``).
``make function-fast`` ended SIGNOFF PARTIAL with only the listed items open:
test=one_vcg and test=flush fail at 714.45 ps, and with them coverage and
mutants (row frame-order-function-fast).

What was not checked
--------------------

- A frame held for a VCG whose stream stopped while the frame could still
  have been picked for it stays held there. If the client then returns to
  that VCG and sends a frame of the same bytes, the checker takes it for the
  held one. No test makes a stop inside a move's window.
- A held frame's match on its old VCG does not check the VCG's pick floor,
  which frames in frame order get.
- The rule was probed at 12 and 16 VCGs only, on the bench's tests named
  above.
