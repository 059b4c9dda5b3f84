Faster grade: measurement and closure trials
============================================

The faster speed grade runs clk_line at 1399.68 MHz (714.45 ps) and keeps
every other limit of the standard grade. Release 1.2's routed layout, timed at
the new period in its release run's func SS report, loses 89.25 ps on every
same-clock path, so 871 clk_line ends would fail, the worst by about 58 ps
and 15.2 ns in all (429 in the encapsulator, 234 in the distributor, 102 on the
line side of ingress, 93 in the scheduler, 13 in the queues). These runs
measured the block with the faster constraints and then closed it, each from
an empty results folder with the flow on 8 threads unless named.

Measurement
-----------

Run fast-1 is release 1.2's flow and netlist settings with the faster
constraints alone (commit 63b45f6's constraints, with synthesis at the default
effort and SLVT barred from the layout). Synthesis estimated the clock missed
by 147 ps with ideal clocks and 105 ps with the trees, the latest path running
from ``u_encap.c_select`` through the context select into
``u_encap.cur_words_left`` (about 20 gates). ``make failing-paths`` sorted
the failing ends of the placement (no setup repair yet, ideal clocks) and of
the tree before repair (propagated clocks) into units and causes. A cause is
the share of the path that alone would close it: skew where the capture clock
comes early by more than the miss, wire where the wire delay lies more than
the miss above that of the best wires, buffering where the repair's buffers
take more than the miss, and logic depth otherwise. No failing end starts or
ends at a port or crosses between clocks at either stage.

=================  ===========================  ================================
Unit               Placement: ends, worst, TNS  After the tree: ends, worst, TNS
=================  ===========================  ================================
u_queue            326, -101.6 ps, -8.77 ns     399, -117.6 ps, -13.08 ns
u_encap            107, -31.6 ps, -0.85 ns      217, -48.8 ps, -3.37 ns
u_ingress_line     77, -57.2 ps, -1.03 ns       206, -72.5 ps, -3.00 ns
u_sched            69, -59.4 ps, -0.91 ns       90, -62.2 ps, -1.88 ns
u_dist.u_refill    39, -42.2 ps, -0.62 ns       73, -57.5 ps, -1.43 ns
u_dist             29, -40.3 ps, -0.61 ns       38, -47.9 ps, -0.86 ns
other              0                            3, -57.7 ps, -0.07 ns
all                647, -101.6 ps, -12.80 ns    1,026, -117.6 ps, -23.70 ns
=================  ===========================  ================================

=================  ==============================  ==============================
Cause              Placement                       After the tree
=================  ==============================  ==============================
wire               429                             313
skew               3                               388
buffering          152                             167
logic depth        63                              158
ports, crossings   0                               0
=================  ==============================  ==============================

The queue's misses are wire: ``u_queue.low_stage3`` to ``u_queue.q_rd_data``
and ``u_queue.buffer_count`` to ``u_queue.bank_wdata`` run across the die
between the banks in the north and south rows (317 um routed for 134 um
apart on the worst), and repair buffers them. The skew class after the tree
is the regional trees' spread (clk_line insertion 280.3 to 314.1 ps), not a
fault of the tree. Logic depth stays in the encapsulator's context select,
the scheduler's weighted round robin and the distributor's refill, up to 23
gates. The flow's setup repair after the tree and at global routing took the
layout to -7.7 ps at SS after extraction (31 ends), with 3,887 hold cells.

Plan
----

None of the classes needs a change of the RTL pipeline or the clock
structure, so the plan stays within synthesis and layout:

- Logic depth: synthesis at high effort, which restructures the select and
  round-robin cones for the clock (``tools/README.rst``).
- Threshold voltage: synthesis mixes LVT and RVT by slack, as before, and
  setup repair may now take SLVT, which it puts only on late paths. Given
  SLVT in synthesis too (run fast-2), the netlist took 6,561 SLVT cells and
  hold repair then needed 4,329 cells, over the limit of 4,000.
- Wire and buffering: the flow's repair after the tree and at global routing,
  as before. The banks and their logic keep release 1.2's floorplan.
- Skew: the trees stay as in release 1.2 (clk_line skew under 80 ps), and no
  useful skew is added.
- Hold margin: kept at 10 ps. At 5 ps (run fast-4, fast-2's netlist) hold
  repair added more cells, 4,568, not fewer.

Trials
------

Each trial changes one thing against the one before it, as the table says.
Setup and hold are the flow's figures after extraction, hold cells from
``make hold-cells``.

=============  ===========================  =========  ========  =========  ==========  ======
Run            Change                       Setup SS   Hold FF   Hold       Design      SLVT
                                                                 cells      area um2    cells
=============  ===========================  =========  ========  =========  ==========  ======
fast-1         faster constraints alone     -7.7 ps    9.5 ps    3,887      40,877      567
fast-2         SLVT in synthesis and        +17.0 ps   8.2 ps    4,329      40,708      9,309
               layout, high effort
fast-3         LVT and RVT in synthesis,    +16.7 ps   9.7 ps    3,759      40,193      4,284
               high effort, SLVT in layout
fast-4         fast-2 with a hold margin    +20.0 ps   5.6 ps    4,568      40,709      9,025
               of 5 ps
=============  ===========================  =========  ========  =========  ==========  ======

Run fast-3 ran first on 6 threads and again on 8 threads in the flow's own
folder, with the same DEF byte for byte. Its placement fails at 47 ends, all in
the queue (wire), and after the tree at 116 (107 in the queue), -141.6 ps at
worst, before repair. Its routed layout is the candidate for release 1.3.

Sign-off on fast-3
------------------

Before the record run, ``signoff run --only slack,electrical`` and then
``--only power,ir,clocks`` read fast-3's layout (commit fb4120e's
configuration)::

    PASS  slack        36 of 36 items passed, 714 s
    figures: period_ns=0.71445 setup_slack_ns=0.022979 hold_slack_ns=0.009473
    PASS  power        5 of 5 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1215 s
    PASS  clocks       16 of 16 items passed, 1726 s
    figures: power_mw=208.04

Setup reads +23.0 ps at SS, 6.3 ps better than the flow's own extraction, and
hold +9.5 ps at FF. The drop is 1.59% and 1.61% on the two rails, with the
macros' power scaled by 9/8. Of the 208.04 mW on the workload, 163.78 mW is
the macros', 12.71 mW the clock trees' and 3.06 mW leakage. The workload run
(test=workload) clocks clk_line at the constraints' 714.45 ps, which sign-off
passes to the bench, while clk_fab and clk_cfg keep 1.28 ns and 4 ns, so the
activity is that of the faster line clock against the same fabric.

The trunk plan passes at SS and FF in func: clk_line 233.5 to 293.3 ps with
59.8 ps of skew at SS and 156.7 to 203.3 ps with 46.5 ps at FF, clk_fab 30.7
and 20.0 ps. In shift clk_line's skew is 80.0 ps at SS, which no limit
bounds.

What was not checked
--------------------

The trials other than fast-3 were not read by sign-off. The classes rest on
the flow's estimated wires at placement and after the tree, not on
extraction.
