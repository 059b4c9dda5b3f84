First whole sign-off run
========================

``signoff run signoff/rosendale_gfp.toml -D results=build/pd -j 8`` ran on the
routed layout of run pd-final-1 (commit 348e6c8: the synthesized netlist, the
final DEF and the merged GDS), in a clean checkout of that commit with the
locked limits beside it. It took 47 minutes on 8 cores.

Verdict lines::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed
    PASS  placement    4 of 4 items passed
    FAIL  crossings    1 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  power        5 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        30 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  ir           0 of 2 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL rosendale_gfp (not signed off): 24 passed; failed: crossings, ir, slack, electrical, record

Figures of the run: 84,945 synthesized cells, die 81,132 um2, core 79,881 um2,
cell area 14,854 um2, 1.09 m of signal wire, 213.05 mW of power from the
workload's activity (macro power from the limits, so an estimate), setup slack
+28.0 ps.

Setup and hold in ``func`` pass at every corner. The misses, and what follows
from each:

- crossings: 183 crossings had no entry. The configuration now lists them
  (Gray pointers and handshake levels into synchronizers, the three reset
  pins, and the held command, read data and credit events that the
  synchronized levels qualify). ``--only crossings`` on the same layout with
  those entries then passed, 9 of 9 items.
- record: runs/signoff.csv has no row yet. It is to be written by the next
  whole run, on the layout rebuilt from the current RTL.
- slack, shift mode only: 66 hold misses, worst -196 ps at SS, on the
  register handshake's synchronizer inputs (``u_regs.u_port.line_req`` to
  ``u_regs.u_req_sync.stage1``), and ``cfg_rdata`` output hold up to -49 ps.
  In shift mode one scan_clk reaches both sides through trees that the
  functional clocks balanced apart, and the flow repairs hold with the
  ``func`` constraints alone. The fix is a repair with scan_en and test_mode
  free, as the flow's second pass.
- electrical, port_buffers: 16 ports (scan_in and the test inputs) meet logic
  with no buffer, because the port buffering skips inputs under case analysis.
- ir: static drop 2.41% on VDD and 2.37% on VSS at the west ingress FIFO
  (``u_ingress_fifo_low``), against 2%, with each rail fed over its 16 M9 pin
  shapes. The FIFO stands at the west edge, far from the M9 pins' straps that
  feed the dense east half; the fakeram power figures are estimates.

The design's own checks on the same layout: clock report (clk_line 219.1 to
288.0 ps, 68.9 ps of skew at SS; pass), gate coverage 96.4% with one gate a
region, 6,925 SLVT cells (6.0% of the routed cells without fill).
