Third whole sign-off run, from a clean checkout
===============================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a clean clone of commit
26d3cf7 with the locked limits beside it and an empty build folder, on a
machine that had none of the earlier results. It synthesized the reviewed RTL,
laid it out at the slice outline, built the hand-off views, ran the whole
sign-off and then the project's own checks. It took 100 minutes on 8 cores.
The layout is the same as that of run pd-final-7 (setup +24.91 ps after the
flow, the same pin table and the same trunk plan, byte for byte).

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rosendale_gfp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS core width to height 1.500, planned 1.5
    PASS utilization of cells, taps and macros at the floorplan: 53.5% (target 53% within 1)
    PASS floorplan: keep-out 25 x 25 um (planned 25 x 25)
    PASS floorplan: keep-out centre (34.4, 155.2) north-west of the core's (167.3, 111.9)
    PASS floorplan: no cell in the keep-out
    PASS floorplan: no row in the keep-out
    PASS floorplan: 9278 M1 and M2 supply shapes read from the grid
    PASS floorplan: no M1 to M4 supply shape in the keep-out
    PASS floorplan: placement and M1 to M4 blockages cover the keep-out (M1, M2, M3, M4, PLACEMENT)
    PASS placed: every cell has a LEF view
    PASS placed: every cell is placed (0 not)
    PASS placed: no cell in the keep-out
    PASS placed: no row in the keep-out
    PASS placed: 9278 M1 and M2 supply shapes read from the grid
    PASS placed: no M1 to M4 supply shape in the keep-out
    PASS placed: placement and M1 to M4 blockages cover the keep-out (M1, M2, M3, M4, PLACEMENT)
    PASS placed: ingress FIFOs beside the keep-out (east, south, west)
    PASS placed: 16 queue banks (16)
    PASS placed: south bank row of 8, facing pairs FN/N, flush with the core edge
    PASS placed: north bank row of 8, facing pairs S/FS, flush with the core edge
    PASS placed: 23 macros inside the core, none overlapping
    PASS placed: calendar bank u_dist.u_calendar0.u_macro is N, planned N/FS
    PASS placed: calendar bank u_dist.u_calendar1.u_macro is FS, planned N/FS
    PASS placed: west ingress FIFO u_ingress_fifo_high.u_macro is N, planned N
    PASS placed: ingress FIFO u_ingress_fifo_low.u_macro is FN, planned FN
    PASS placed: ingress FIFO u_ingress_fifo_side.u_macro is FN, planned FN
    PASS placed: descriptor table u_queue.u_table.u_macro is N, planned N
    PASS placed: VCG FIFO u_vcg_fifo.u_macro is FN, planned FN
    PASS placed: both calendar banks against the east edge
    PASS placed: 346 signal pins on their planned edges, clk_fab and clk_line mid-edge
    PASS placed: signal pins on M1 to M7
    PASS placed: supply pins on M8 and M9 ({'VDD': ['M8', 'M9'], 'VSS': ['M8', 'M9']})
    PASS placed: signal routing layers M2 to M7 within M1 to M7
    PASS placed: no signal wire above M7
    PASS placed: every flop is a scan flop (18046 scan, 0 plain)
    PASS placed: every scan flop has one functional clock
    PASS placed: chain 0: 1111 flops on clk_fab
    PASS placed: chain 1: 2105 flops on clk_line
    PASS placed: chain 2: 2105 flops on clk_line
    PASS placed: chain 3: 2106 flops on clk_line
    PASS placed: chain 4: 2105 flops on clk_line
    PASS placed: chain 5: 2105 flops on clk_line
    PASS placed: chain 6: 2106 flops on clk_line
    PASS placed: chain 7: 2105 flops on clk_line
    PASS placed: chain 8: 2106 flops on clk_line
    PASS placed: chain 9: 92 flops on clk_cfg
    PASS placed: every scan flop is on a chain (0 left out)
    PASS placed: every scan enable comes from scan_en
    PASS placed: scan_en is buffered (1 loads on the port net)

Slack in each mode and corner (ps), from the extracted routes:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       +38.4   +202.6  +256.4  +49.4   +27.4   +14.1
shift      +505.5  +598.5  +649.3  +49.4   +28.9   +14.1
=========  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs inside the scheduler
(``u_sched.tried[7]`` to ``u_sched.previous_weight[0]``). The worst hold at FF
is the scan path from the queue gate's enable register to the encapsulator
(``u_clocks.en_queue`` to ``u_encap.held_start[9]``, SI).

Other figures of the run:

- Synthesis: 87,703 cells (87,390 logic cells, 18,046 registers).
- Die 334.638 x 223.830 um (74,902 um2, goal at most 75,000), core 332.478 x
  221.670 um, 108,667 placed cells, 56.0% of the core used after routing.
  1.06 m of signal wire, 0 router violations.
- Power on test=workload,seed=1 at TT: 189.0 mW, of which 147.5 mW are the
  macros (an estimate, from their typical views and the limits), 11.6 mW the
  clock network and 3.0 mW leakage.
- Static drop: 1.43% on VDD at the west ingress FIFO and 1.49% on VSS at the
  south one, against 2%.
- Coverage: 100% of lines (1,849) and 98.6% of branches (650 of 659).
- Mutants: 28 of 30 (93.3%), 20 of 20 on control. Survivors:
  ``dist_refill.sv:532`` (a frame-end mark kept on a word that has been read)
  and ``clocks.sv:108`` (the queue gate not forced open in reset).
- Clock port skew in func at SS: clk_line 16.4 ps (limit 40.2), clk_fab
  6.8 ps, clk_cfg 0.6 ps. Clock slew at TT at most 29.7 ps (limit 60).

The project's checks on the same layout, run by ``make signoff`` after the
sign-off command, all passed: the clock report and the trunk plan at SS and FF
(clk_line 214.4 to 289.3 ps, 74.9 ps of skew at SS), the scan shift through
the ten chains of the routed netlist (18,046 flops), gate coverage 96.57% with
666 SLVT cells (0.61%), the four-state reset check (4 of 4), the power map
(hottest point 15.92 mW, 5.2 um from the keep-out's centre, next 23% below)
and the floorplan check on the final layout (49 of 49).

The ``clocks.sv:108`` survivor is the reason for the bench's idle line reset,
which the release run (signoff-4) includes.
