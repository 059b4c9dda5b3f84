Sign-off run of release 1.1, recorded
=====================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a clean clone of commit
9fff5fe with the locked limits beside it and an empty build folder. It
rebuilt release 1.0's routed database, ran the monitor path ECO on it (as run
eco-path-2, the same DEF byte for byte), built the views from the ECO's
database, ran the whole sign-off of ``signoff/rosendale_gfp_eco.toml`` and then
the project's own checks on the ECO's layout. It took 104 minutes on 8 cores,
beside two of the DRC draws of the run record "DRC draws on release 1.1"
for most of that time. ``runs/signoff.csv`` now holds its 15 figures under
``rosendale_gfp_eco`` beside release 1.0's.

Verdict lines::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rosendale_gfp_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen table held release 1.0's final DEF against the ECO's::

    pass ports : 0 changes
    pass netlist : 0 changes
    pass clock_tree : 0 changes
    pass placement : 0 changes
    pass base_layers : 0 changes
    pass pins : 0 changes
    pass pin_order : 0 changes
    pass outline : 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

Setup and hold before the ECO (release 1.0, run signoff-4) and after it, from
sign-off's slack check on the extracted routes (ps):

=========================  ===================  ===================
Item                       Release 1.0          Release 1.1
=========================  ===================  ===================
setup/func/SS              +38.4                +38.4
hold/func/SS               +49.4                +49.4
setup/func/FF              +256.4               +256.4
hold/func/FF               +14.1                +14.1
setup/shift/SS             +505.5               +505.5
hold/shift/FF              +14.1                +14.1
=========================  ===================  ===================

The lines of the slack check after the ECO::

    pass setup/func/SS : 0.038427 ns (at least 0), u_sched.tried[7]$_SDFFE_PP0P_/QN to
         u_sched.previous_weight[0]$_DFFE_PP_/D
    pass hold/func/SS : 0.049397 ns (at least 0), u_queue.buffer_data[1][68]$_DFFE_PP_/QN to
         u_ingress_line.write_pointer[2]$_SDFF_PP0_/SI
    pass setup/func/FF : 0.25643 ns (at least 0), map_req to u_dist.sync_first$_SDFF_PP0_/D
    pass hold/func/FF : 0.014139 ns (at least 0), u_clocks.en_queue$_SDFF_PP1_/QN to
         u_encap.held_start[9]$_DFFE_PP_/SI

The drc check drew 157 of the die's 782 windows and judged no marker beyond
the 15 rules that stock blocks break too (172,376 markers in those).

The project's checks on the ECO's layout all passed:

- clock report: clk_line 214.4 to 289.3 ps at SS and 146.1 to 194.3 ps at
  FF, clk_fab 128.9 to 163.8 ps and 81.6 to 107.8 ps, PASS at both corners
  against 350 ps and 80 ps;
- trunk plan: PASS (func insertion and skew at SS and FF, every enable met);
- scan shift: ten chains, 18,046 flops, every chain returns the pattern;
- gate coverage: 16,265 of 16,843 clk_line flops behind the four regional
  gates (96.57%), 666 SLVT cells (0.61%);
- four-state reset check: 4 passed, no control output unknown;
- power map: hottest point x 35 um, y 150 um (15.92 mW in 40 um), 0.6 um east
  and 5.2 um south of the keep-out's centre, next hottest 23% below;
- final floorplan check with the path: 56 passed, 0 failed;
- monitor trial: 16 usable path tracks, eight signals routed out and the
  supply vias set with 0 router violations and 0 in the rule check, PASS.
