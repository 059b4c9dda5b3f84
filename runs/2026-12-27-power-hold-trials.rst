Power and hold trials
=====================

Release 1.2's record run, signoff-8, missed two of the release's targets on
run hold-14's layout: the power on the workload (188.964 mW against 188.95 mW)
and the cells inserted by hold repair (4,080 against 4,000). These trials went
after both, each from release 1.2's synthesized netlist and floorplan (commit
240f1c1 plus the change named), with the flow on 8 threads. Power is sign-off's
figure from ``signoff run --only power`` on the trial's folder, the rest the
flow's own final reports and ``make hold-cells``.

Power
-----

The power miss came with 5.6% more routed wire than release 1.1, and the nets
that reach a scan input had grown from 221,044 to 251,059 um of half-perimeter
wire (``scripts/si_net_length.py``). Such a net is the register's functional
output too, so its capacitance switches in the functional mode. Ordering the
chains by regional tree had made each tree's part of a chain run up the west
half and down the east half of the part, two stripes whatever its width, so
consecutive flops could lie far apart in x.

The stitch now runs a serpentine through each tree's part, with
sqrt(N W / 3 H) stripes of equal count, where a link costs about a third of a
stripe's width in x. Chain membership, the 4 links between trees and the chain
lengths stay as they were. The placement log gives 42,121 um of flop-to-flop
links at the first placement on run power-5.

======================================  ===========  ===========  ===========
Figure                                  hold-14      power-1      power-5
======================================  ===========  ===========  ===========
Nets to a scan input, half perimeter    251,059 um   222,372 um   223,580 um
Routed wire                             1,119,789    1,050,853    1,047,151
                                        um           um           um
Power on the workload, TT               188.964 mW   188.44 mW    188.42 mW
Hold cells                              4,080        4,043        3,582
Setup at SS, flow's extraction          32.4 ps      29.3 ps      22.4 ps
Hold at FF, flow's extraction           9.5 ps       7.0 ps       7.0 ps
======================================  ===========  ===========  ===========

run hold-14's power was measured again the same way and gave 188.964 mW, as in
signoff-8.

A fresh review of the change found that the chains had been wired to the
scan_in pins in the order of their first flops' x, so that on power-1 clk_cfg's
chain moved from scan_in[9] to scan_in[8] (DR-44 to DR-47 in the design review
table). ``SCAN_CHAIN_DOMAINS`` now fixes the map, and the floorplan check holds
each chain's domain and the balance of a domain's chains. The check was seen
to fail on power-1's placement::

    FAIL placed: chain 8: 92 flops on clk_cfg: it is on clk_cfg, where SCAN_CHAIN_DOMAINS names clk_line
    FAIL placed: chain 9: 2106 flops on clk_line: it is on clk_line, where SCAN_CHAIN_DOMAINS names clk_cfg

and it passes hold-14's and power-5's (53 passed, 0 failed).

Hold cells
----------

About 1,100 hold cells went in after global routing in every trial of release
1.2. On power-3 they were traced: 766 of the 1,139 pad the queue banks' SRAM
data inputs, 433 of them ahead of a cell from the tree step and 368 behind
one. The SRAM inputs had taken their cells in chains: on hold-14, 528 of the
2,315 padded SRAM inputs had two to four cells in a row (HB1xp67 with HB2xp67
or HB3xp67, for example), where one HB4xp67 (about 38 ps at FF) would have
served most of them.

=======  ==================================================  ==========
Run      Change, from power-1                                Hold cells
=======  ==================================================  ==========
power-1  serpentine chains                                   4,043
power-2  tree step's hold repair aimed 5 ps past its         4,292
         margin (from power-1's placement)
power-3  last hold repair at 6 ps instead of 10 (from        4,034
         power-1's tree)
power-4  delay cells HB3xp67 and HB4xp67 only (from          3,766
         power-1's placement)
power-5  power-4's cells with the fixed scan_in map, the     3,582
         whole flow from the floorplan
=======  ==================================================  ==========

Aiming the tree step's repair past its margin (power-2) added 199 cells there
and still 1,198 after global routing, so the second batch is not made of ends
that the global routes' estimate moves by a few ps. A lower margin for the last
repair (power-3) changed the second batch by 9 cells and would have left about
4 ps less hold at sign-off, so both were dropped. Barring the two smaller delay cells
(power-4) made each padded input take one larger cell: the SRAM inputs took
2,878 cells on power-4 and 2,479 on power-5 against 3,180 on power-1, and the
hold cells' area rose only from 299.5 to 312.2 um2 (power-5), while the
final netlist's instances fell from 102,473 (hold-14) to 101,330.

Release 1.2 builds power-5's layout. Its hold cells are 2,173 HB3xp67, 433
HB4xp67, 743 BUFx2 and 233 BUFx4: 2,479 pad SRAM inputs, 472 register D pins,
470 paths through logic and 161 scan links (``make hold-cells`` with
``--classes``).

What was not checked here
-------------------------

Before its record run (signoff-10), only sign-off's power check and its
slack, clocks and electrical checks ran on power-5 (``--only``). They passed,
with +30.9 ps of setup and +7.5 ps of hold, and 188.42 mW. power-2 to power-4
had no sign-off check at all, and power-1 only the power check. A clean-clone
CI run of the commit that builds power-5 (7b7f0c8) passed in 24 minutes.
