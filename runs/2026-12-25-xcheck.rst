Reset X check
=============

The RTL was simulated in four states from an unknown start, and no control
output of ``rosendale_gfp`` was unknown after any reset. ``make xcheck`` runs
the check, with the testbench ``tests/xcheck/reset_xcheck_tb.sv``. The RTL is
that of commit 3bba9ea, with no uncommitted change under ``rtl/``, at its
default of 12 VCGs. The macros run on their simulation models, and the root
clock muxes and regional clock gates on the kit's own cell models.

What was run
------------

Every register, memory and latch starts unknown. The clocks run at their
periods (clk_line 0.8037 ns, clk_fab 1.28 ns, clk_cfg 4.0 ns), with scan_clk,
test_mode and scan_en at 0. The inputs are held idle, so no beat is offered
and no register is written. The three resets are asserted together at time
0, and each is then asserted alone while the others stay released. Each reset
is held for exactly its minimum length from the interface specification,
section Ports: its synchronizer samples it low on that many edges of its own
clock.

=================  ================================  ===================
Phase              Resets                            Length
=================  ================================  ===================
all resets         rst_line_n, rst_fab_n, rst_cfg_n  16, 16 and 8 cycles
rst_line_n alone   rst_line_n                        16 clk_line cycles
rst_fab_n alone    rst_fab_n                         16 clk_fab cycles
rst_cfg_n alone    rst_cfg_n                         8 clk_cfg cycles
=================  ================================  ===================

The testbench samples each output at the falling edge of its own clock. From
four cycles after the first release in each domain to the end of the run,
through the later resets, it requires these to be 0 or 1:

* s_axis_tready and fab_credit_valid, and fab_credit_client, fab_credit_words
  and fab_credit_desc in every cycle with fab_credit_valid high,
* map_data_valid,
* cfg_ack,
* the four regional gate enables inside the block, because a region that
  missed its reset can stay unknown behind an idle output.

When a reset is released, the outputs that it covers must already be 0. After
each phase the testbench waits until the credit events stop, reads the ID
register (cfg_ack must rise and fall, and the value must be 0x47460001), and
sends 8 mapper requests, each of which must be answered with a fill beat. The
design's assertions are on from the fourth clk_line edge. Before that they are
off, because the line-side assertions are disabled only by a low reset and not
by an unknown one.

Results
-------

================  =======  =============  ===========  ======  =======
Phase             Samples  Credit events  Map answers  Errors  Verdict
================  =======  =============  ===========  ======  =======
all resets        1,048    256            8            0       pass
rst_line_n alone  318      0              8            0       pass
rst_fab_n alone   1,101    256            8            0       pass
rst_cfg_n alone   364      0              8            0       pass
================  =======  =============  ===========  ======  =======

After the first reset and after rst_fab_n the block advertises 8 descriptor
credits to each of the 32 clients, which takes at least 256 events, and
exactly 256 were sent. After rst_line_n alone the packet buffer already holds every credit, so the
top-up sends nothing. During the first reset the outputs became known well
before release:

================  ============================
Output            Known from, after assertion
================  ============================
map_data_valid    2.4 ns (3 clk_line edges)
s_axis_tready     3.8 ns (3 clk_fab edges)
fab_credit_valid  3.8 ns
cfg_ack           8.0 ns (2 clk_cfg edges)
================  ============================

The same testbench with the design started from random two-state values
(seeds 1, 2 and 3) gave the same phase summaries. A run takes under half a
second.

Runs that must fail
-------------------

Three copies of the testbench were run to see the check fail, and each one
exited non-zero:

* rst_line_n held for 1 clk_line cycle. The outputs were unknown at release,
  the distributor's gate enable went unknown at 127 ns and stayed so, and a
  distributor assertion failed in a later phase. Three of four phases failed.
* map_req driven unknown until the first requests. map_data_valid was unknown
  from 19.3 ns on, six cycles after the first request that the block takes,
  and the first phase failed.
* The design's assertions left on from time 0. Two distributor assertions
  (the bank port check and the read-ahead check) failed at the first
  clk_line edge, before the synchronized reset is known.

Resets shorter than the minimum were also tried, one length at a time. The
check passed with rst_line_n at 4 cycles, rst_fab_n at 3 and rst_cfg_n at 2.
Shorter than that, it failed only because an output was still unknown, or
s_axis_tready still high, when the reset was released.

Finding
-------

No control output is unknown after any reset, so no change to the RTL is
needed for this check. The two distributor assertions above use
``disable iff (!rst_n)``, which an unknown reset does not disable, so any
four-state run that starts from an unknown state sees them fail at the first
clk_line edge unless it turns them off until the reset is in effect. The
crossing and ingress assertions are written with ``!==`` and do not fail.

Not covered
-----------

* Traffic. No beat is sent, no register is written and the distributor stays
  disabled, so the calendar memories, which are never reset, are not read. A
  reset in mid-traffic is left to the bench run named in the design review
  table (DR-1).
* The minimum lengths themselves. Because the idle check passes with much
  shorter resets, it does not confirm the margins of the design
  specification, section Resets.
* Overlapping resets other than all three at once, such as rst_fab_n
  followed by rst_line_n.
* Unknowns between samples. Each output is sampled once a cycle at its
  falling edge, so a glitch to X between samples is not seen.
* Data outputs. map_data is checked only on answered beats and cfg_rdata
  only on the ID read. scan_out is not checked.
* X optimism of the RTL. An ``if`` or ``case`` on an unknown value takes one
  branch in simulation and can hide an unknown. The random-start runs cover
  this for three seeds only.
* The synthesized and placed netlists, scan and test mode, and the first
  four clk_line edges, when the design's assertions are off.

The command lines and the simulator's own messages are in
``tools/logs/2026-12-25-xcheck.rst``.
