Power grid pitch against the static drop
========================================

The first whole sign-off run (run signoff-1) read 2.41% of static drop on VDD
and 2.37% on VSS, against 2%. The worst points were the supply pins of the
three ingress FIFOs at the west edge (``u_ingress_fifo_low`` at 0.683 V) and
of the VCG FIFO memory. Each of these macros draws 8 to 9 mW in that run's
power figures, all of it through the few straps that cross it.

The currents of that analysis show where the drop builds up. From the M9 pin
strap west of the FIFOs, 5.4 mA ran east along a single 1.6 um M8 strap for
about 6 um, and then down through one M7 strap, the only one of each net over
the 8.4 um wide FIFO. Sign-off takes M8 and M9 as resistive as M7 (0.4 ohm a
square), so the lateral run on M8 and the single M7 strap cost most of the
16.9 mV.

Four grids were tried on the routed layout of run pd-final-1 (commit 348e6c8).
For each, the supply wires were deleted, the grid was built again from a
changed ``flow/pdn.tcl``, and the same drop analysis ran with the same
instance power and with every M9 pin shape of the rail as a feed point.

=============================================  ==========  ========  ===================
Grid                                           M9 feeds    VDD drop  Worst point
=============================================  ==========  ========  ===================
As built (M7 10.8 um, M8 and M9 21.6 um)        16          2.41%    ingress FIFO, low
Macro grid: M5 every 1.08 um, M6 every 2.7 um   16          2.36%    ingress FIFO, low
M8 and M9 at 10.8 um                            32          1.82%    ingress FIFO, high
M8 and M9 at 10.8 um, M7 at 5.4 um              32          1.47%    ingress FIFO, high
=============================================  ==========  ========  ===================

Straps over the macros alone did not help, since the drop is above them. The
last grid is the one built now: M7 at 5.4 um, and M8 and M9 at 10.8 um, all of
the same widths as before. M8 and M9 carry no signals (the routing stops at
M7), so their pitch costs no tracks. The M7 straps take about a tenth of the
M7 tracks.

Only VDD was analysed in these trials. The sign-off run on the rebuilt layout
judges both rails.
