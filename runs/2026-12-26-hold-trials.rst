Hold recovery trials
====================

Release 1.2 is a new layout from the frozen RTL, so each trial ran the flow
from the floorplan to the final layout on the same synthesized netlist
(``make final`` with ``RESULTS_DIR`` set to a folder of its own, on 8
threads unless noted, about 13 minutes). Each was judged by the cells that
hold repair inserted (``make hold-cells``), the clock report at SS and FF
(``make clock-report`` on the final database) and, for hold-1,
``signoff run --only slack``. The floorplan and placement are the same in all
of them: the monitor path lands where release 1.1 put it, and the chains,
now ordered by regional tree, cross between trees at 4 links.

What every trial has
--------------------

- The repair's hold margin is 14 ps (``HOLD_SLACK_MARGIN``, from 20), and the
  ports keep a guard on top of it (6 ps in hold-1, 8 ps from hold-2 on).
- The SRAMs' clock pins are fed from higher up their register trees, one
  level at a time, until each is clocked ``CTS_MACRO_LEAD`` ahead of the
  registers on its nearest leaf at SS, by the placement's estimate.
- From hold-2 to hold-13, shift mode drops hold into every register's D pin
  (run record "Hold repair classes", DR-41). Sign-off's early check in CI then
  failed: it requires every clocked port to keep its hold check, and the
  functional inputs, timed against scan_clk in shift, reach D pins alone. From
  hold-14 on, only paths from one register into another's D pin drop hold in
  shift.

Results
-------

Hold cells are those of the final netlist, skew the clock report's OCV skew
of clk_line (the latest register's late arrival less the earliest clock
pin's early arrival, macros included) on the final layout's extraction.

======  ==========================================  ===========  =========  =========
Run     SRAM clock lead                             Hold cells   Skew SS    Skew FF
======  ==========================================  ===========  =========  =========
hold-1  45 ps, branch buffer BUFx16f, no bound      3,435        not        not
                                                                 measured   measured
hold-2  45 ps, BUFx4, bound 55 ps under the latest  4,917        78.2 ps    54.8 ps
        register (mostly taken back)
hold-3  as hold-2, bound 20 ps under the earliest   4,508 after  not run    not run
        register                                    the tree
hold-4  45 ps, BUFx4, bound 60 ps (up to 3 levels)  2,090        109.0 ps   78.5 ps
hold-5  30 ps, BUFx4, at most 2 levels              3,155        104.1 ps   69.7 ps
hold-6  45 ps, BUFx4, at most 1 level (7 threads)   4,952 after  stopped    stopped
                                                    the tree
hold-7  40 ps, BUFx16f, no bound (7 threads)        3,220        111.9 ps   83.2 ps
hold-8  45 ps, BUFx16f, no bound (hold-1's tree)    3,146        119.9 ps   96.9 ps
======  ==========================================  ===========  =========  =========

Release 1.1 had 11,317 hold cells and 74.9 ps of skew at SS, with a gate
enable register earliest and the VCG FIFO memory's write clock latest.

hold-1 passed sign-off's slack check (hold +12.8 ps, setup +38.3 ps at SS,
``signoff run --only slack``), so the 14 ps margin held on a layout repaired
to it (DR-39). Its folder was built again by a later make call before its
clock report ran, so its skew was not measured. hold-8 builds the same tree
with the later constraints, and its skew is 119.9 ps at SS.

Every lead that saved hold cells broke the 80 ps skew limit, which counts the
SRAMs' clock pins: with the lead, an SRAM became the clock's earliest pin in
every trial that measured it (a queue bank or a calendar bank). The
placement's estimate of the branches is a poor guide to the routed arrival,
so no bound on the estimate kept the skew and the lead both. A bound either took back nearly every lead
(hold-2, hold-3) or none that mattered (hold-4, hold-5). An attempt to trim
the macros' own buffers after global routing stopped twice, first on their
dont-touch mark and then because the global routes' estimate put the
registers' latest arrival at 325 ps, 35 ps above the routed figure, so it
would have trimmed every macro. It was taken out of the flow.

The SRAM clock lead is therefore dropped. The SRAMs hang on their register
trees as in release 1.1, and hold repair may use the kit's delay cells
(HB1xp67 to HB4xp67), which give several buffers' delay in one cell, for the
SRAM inputs' 50 ps of hold.

Without the lead
----------------

=======  ===============================================  ==========  ========
Run      Change                                           Hold cells  Skew SS
=======  ===============================================  ==========  ========
hold-9   SRAMs as in release 1.1, delay cells, margin     4,174       66.6 ps
         14 ps, port guard 8 ps
hold-10  margin 10 ps, port guard 10 ps                   4,051       not run
hold-11  hold-10, with setup repair after global routing  about       not run
         changing only the cells of failing paths         4,039
hold-12  margin 8 ps, port guard 12 ps                    4,107       not run
hold-13  hold-10, with the tree step's hold repair on     3,737 after stopped
         global routes                                    the tree
hold-14  hold-10, with shift's hold exception held to     4,080       in
         paths from registers                                         signoff-8
=======  ===============================================  ==========  ========

hold-9's clock report gives 66.6 ps at SS and 47.3 ps at FF for clk_line,
with a queue write data register earliest, 8.3 ps better than release 1.1.
Its hold cells are 1,627 HB1xp67, 1,060 HB2xp67, 960 HB3xp67, 208 HB4xp67 and
319 buffers, 302.1 um2 in all (release 1.1: 959.7 um2).

About 2,900 of the hold cells go in after the tree and about 1,000 after
global routing in every one of these runs, whatever the margin. The second
batch did not shrink when setup repair after global routing was held to the
failing paths' cells (hold-11, 9 cells resized instead of 10,572), so the
resizing is not its cause: endpoints that the first repair left at its margin
with the placement's parasitics miss it again on the global routes. A lower
margin gave no fewer cells (hold-12), since the misses before repair, not the
margin, make up most of the count. Timing the tree step's hold repair on
global routes (hold-13) put 3,737 cells in there instead of 2,948, and the
routing step still added 636 in its last pass, so it was stopped and taken
out.

The columns in ``runs/runs.csv`` give each trial's final setup at SS and hold
at FF from the flow's extraction, where they were read before the folder was
used again, and a dash where they were not.

hold-10 was the best layout, with 4,051 hold cells (294.0 um2). The first
record run on it, signoff-7, was stopped when a clean-clone CI run of the same
commit failed sign-off's early check: the shift constraints had cut hold on
every path into a D pin, those from the functional inputs too, and sign-off
requires every clocked port to keep its hold check. hold-14 is hold-10 with
the narrower exception (register to D pin only), which passed the early check
(constrained, exceptions and sdc). It inserts 4,080 hold cells (295.5 um2):
2,994 pad SRAM inputs, 489 paths through logic, 401 register D pins and 196
scan links (``make hold-cells`` with ``--classes``). That is 80 over the limit
of 4,000, so the count target is listed as open in ``tb/pending``. Release
1.2 builds hold-14's layout.
