Second whole sign-off run
=========================

``signoff run signoff/rosendale_gfp.toml --record -j 8`` ran on the routed
layout of run pd-final-6 (the synthesized netlist, the final DEF and the merged
GDS), in a clean checkout of commit 83a9789 with the locked limits beside it.
It took 62 minutes on 8 cores. Every check passed, and the figures were
written to ``runs/signoff.csv``.

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      5 of 5 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rosendale_gfp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in each mode and corner (ps), from the extracted routes:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       +35.0   +189.9  +251.9  +45.5   +28.1   +13.1
shift      +467.2  +574.7  +635.0  +45.5   +28.1   +13.1
=========  ======  ======  ======  ======  ======  ======

The worst setup path at SS runs inside the encapsulator
(``u_encap.cur_header[11]`` to ``u_encap.cur_words_left[28]``). The worst hold
at FF is the write data into a queue bank (``u_queue.bank_wdata[1][9]`` to
``g_bank[1].u_bank.u_macro/wd_in[9]``), whose timing view is typical only.

Other figures of the run:

- Synthesis: 84,777 cells (84,421 logic cells), against the ceiling of 100,000.
- Die 348.354 x 232.740 um (81,076 um2), core 346.194 x 230.580 um
  (79,825 um2), 104,516 placed cells, 51.1% of the core used by cells, taps and
  macros. 1.09 m of signal wire, 0 router violations, 0 opens and shorts.
- Power on test=workload,seed=1 at TT: 213.4 mW, of which 168.5 mW are the
  macros (their figures come from the limits, so the total is an estimate),
  13.1 mW the clock network and 3.0 mW leakage. Every pin was annotated.
- Static drop: 1.436% on VDD and 1.439% on VSS, both at the low ingress FIFO
  (``u_ingress_fifo_low``), against 2%.
- Coverage: 100% of lines (1,794) and 98.9% of branches (633 of 640).
- Mutants: 28 of 30 caught over all (93.3%), 19 of 20 on control (95%). The
  survivors are ``ingress_line.sv:502`` and ``clocks.sv:108``, and
  ``clocks.sv:96`` among the control mutants.
- gatesim: every bench run passes on the synthesized and the final netlist,
  from three random starts and from all ones.
- Clock port skew in func at SS: clk_line 11.3 ps (limit 40.2), clk_fab 2.6 ps,
  clk_cfg 0.7 ps. Clock slew at TT at most 30.0 ps (limit 60).

The design's own checks on the same layout (``make clock-report``,
``scan-shift``, ``gate-coverage`` on ``build/flow5``, run pd-final-6) passed:
clk_line 225.1 to 291.9 ps with 66.8 ps of skew at SS, the scan shift through
all ten chains, 96.4% gate coverage with one gate a region, and 609 SLVT cells
(0.58%). ``make xcheck`` passed in CI on commit 8e5938b.

The three surviving mutants cannot be caught at the ports within the
specification. ``ingress_line.sv:502`` delays credit returns by about two
cycles, which stays inside the pick time that the specification allows.
``clocks.sv:108`` opens the queue's gate one cycle later in reset, and the queue
gate is open throughout every bench run once the first reset is over.
``clocks.sv:96`` leaves the ingress gate open, which costs only power.
