Record run of the mended RTL at the faster grade
================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran in a clean clone of
commit 9ec1b43, which holds the mend of ABORTED at NUM_VCG = 16 (commit
8a2264a), with an empty build folder. Synthesis gave release 1.3's netlist
byte for byte (the same file as a clean checkout of 2e50a5c), the flow built
the same final DEF as the flow's own folder on the same RTL, and the views
equal the committed ones (rebuilt, 7 of 7). The run then ran the whole
sign-off with the faster grade's configuration and the project's own checks,
the new ones at NUM_VCG = 16 among them. It ended after 68 minutes with
status 0.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    OPEN  bench        15 of 17 items passed
    OPEN  coverage     1 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  mutants      0 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  gatesim      20 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  macros       19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rosendale_gfp_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults, record
    PASS core width to height 1.499, planned 1.5
    PASS utilization of cells, taps and macros at the floorplan: 53.2% (target 53% within 1)
    PASS floorplan: keep-out 25 x 25 um (planned 25 x 25)
    PASS floorplan: keep-out centre (34.4, 154.6) north-west of the core's (166.8, 111.6)
    PASS floorplan: no cell in the keep-out
    PASS floorplan: no row in the keep-out
    PASS floorplan: 9274 M1 and M2 supply shapes read from the grid
    PASS floorplan: no M1 to M4 supply shape in the keep-out
    PASS floorplan: placement and M1 to M4 blockages cover the keep-out (M1, M2, M3, M4, PLACEMENT)
    PASS path: opening on M5 x 36.120 to 37.008 um, y 162.130 to 223.290 um, inside the gap
    PASS placed: every cell has a LEF view
    PASS placed: every cell is placed (0 not)
    PASS placed: no cell in the keep-out
    PASS placed: no row in the keep-out
    PASS placed: 9274 M1 and M2 supply shapes read from the grid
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
    PASS placed: SCAN_CHAIN_DOMAINS names 10 chains, planned 10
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
    PASS placed: the 1 chains on clk_cfg hold 92 to 92 flops, within one of each other
    PASS placed: the 1 chains on clk_fab hold 1111 to 1111 flops, within one of each other
    PASS placed: the 8 chains on clk_line hold 2105 to 2106 flops, within one of each other
    PASS placed: every scan flop is on a chain (0 left out)
    PASS placed: every scan enable comes from scan_en
    PASS placed: scan_en is buffered (1 loads on the port net)
    PASS placed: every chained flop's clock traced through clock buffers and inverters to its regional gate or root (7 trees: u_clocks.u_cfg_mux.u_ao22, u_clocks.u_fab_mux.u_ao22, u_clocks.u_gate_dist.u_icg, u_clocks.u_gate_encap.u_icg, u_clocks.u_gate_ingress.u_icg, u_clocks.u_gate_queue.u_icg, u_clocks.u_line_mux.u_ao22)
    PASS placed: 4 scan links cross between regional trees, at most 4 (SCAN_TREE_LINKS)
    PASS path: final DEF read to its end, routed, on the floorplan's die, 17365 nets with M5 wire or vias looked at
    PASS path: one M5 blockage exactly on the opening (1 found), besides it only the keep-out's placement and M1 to M4 blockages (M1, M2, M3, M4, PLACEMENT) and 5 M5 pieces on the register files' pin edges
    PASS path: every M5 wire, patch and via of the nets looked at is understood
    PASS path: no net has M5 wire, patch or via in the opening
    PASS path: no supply shape on M5 in the opening (nearest 2.088 um west, 2.112 um east)
    PASS path: 85 north pin shapes at least 10 um from the opening (nearest clk_cfg, 141.744 um)

The 15 figures that it wrote to ``runs/signoff.csv`` equal signoff-12's to
the last digit (the file had no change), so setup +23.0 ps at SS, hold
+9.5 ps at FF, 14,510 um2 and 208.04 mW stand as in release 1.3. Open are the
same items as in signoff-12, as ``tb/pending`` lists them: test=one_vcg
(credits of a one-beat frame back after 21 clk_fab cycles, not 22 to 24) and
test=flush (the swap write at beat 748), and with them coverage, mutants and
the four gate-level runs of those two tests.

The rtl check passed with a note that 30 of its 57,365 compare points
(``u_dist.u_refill.s3_lane_rank``) rest on 20,000 random cycles rather than
a proof. The project's own equivalence check proved the placed netlist equal
to the mended RTL in full (``make equiv``, exit 0, in run ci-1 and in the
flow's folder).

The project's checks all passed: clock report, trunk plan, scan shift through
the ten chains, gate coverage, the four-state reset check, power map, final
floorplan check, monitor trial, 3,759 hold cells, shift select, and at
NUM_VCG = 16 the testbench's runs (91 passed, 5 listed misses), the flush
test (89 checks) and synthesis.

What was not checked
--------------------

The release bars were not applied in this run. Coverage and mutants were
not measured at the faster grade, for the reason that ``tb/pending`` gives.
