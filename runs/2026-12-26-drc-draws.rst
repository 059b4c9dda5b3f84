DRC draws on release 1.1
========================

Sign-off's drc check runs the flow's KLayout deck on a sample of the die's
windows, 157 of the 782 (34 by 23, about 9.8 x 9.7 um each) in a run, and
draws other windows with ``--seed``. Besides the draw of run signoff-5, it was
run alone four times on release 1.1's layout (the ECO's GDS of run
eco-path-2, the same as signoff-5's), each with its own output folder and
three cores, beside other work::

    signoff run signoff/rosendale_gfp_eco.toml --only drc --seed N --out build/signoff/drc-seed-N -j 3

==========  ==========  =======  ===================================  ========
Draw        Windows     Result   Markers in the stock rules (rules)   Minutes
==========  ==========  =======  ===================================  ========
signoff-5   157         PASS     172,376 (15)                         (in run)
seed 1      157         PASS     174,430 (14)                         62
seed 2      157         PASS     172,021 (15)                         62
seed 3      157         PASS     172,550 (15)                         60
seed 4      157         PASS     170,691 (15)                         61
==========  ==========  =======  ===================================  ========

Together the five draws checked 372 distinct windows, 48% of the die. No
draw found a marker beyond the rules that stock blocks break too, so no marker
outside the stock classes was found in any of the 372 windows. The stock
markers fall in GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2,
M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1 and the AUX.2 rules of V2, V4, V5, V6
and V7, with the V7 rule the most (about 75,000 a draw).

The windows were told apart by the extent of each window's clipped GDS, which
the check leaves in its folder, mapped onto the 34 by 23 grid; this count is
a note on coverage, not a check. None of the five draws took a window over the
monitor path (column 4 from the west, the top seven rows). The ECO adds no
shape to the GDS there, since the path is a routing blockage of the database
only, so the path's windows hold release 1.0's shapes.

The other 410 windows were not checked in any run on this layout.
