Layout rebuilt on the current RTL
=================================

The layout of run pd-final-1 belonged to the RTL before the scheduler change
(commit 2c0bfd2), and the first whole sign-off run on it missed shift-mode
hold, the buffering of the test ports and the static drop. Five layouts were
built from the current RTL, each with ``make final`` from synthesis on 8
threads (about 5 minutes), and each was judged with ``signoff run --only`` on
the checks that the change could move. Each fix went into the next run.

=============  =======  =====================================================
Run            Commit   Change to the flow
=============  =======  =====================================================
pd-final-2     8a7189f  repair in both modes, test port buffers, denser grid
pd-final-3     3ed9bd3  scan_clk buffered at each root mux, port buffers kept,
                        hold margin 20 ps
pd-final-4     (tree)   port buffers moved beside their pins
pd-final-5     (tree)   repair on the global routes with -case_ports and a
                        slew margin of 10%
pd-final-6     b13814c  one more repair of design rules with the case values
                        of scan_en and test_mode lifted
=============  =======  =====================================================

pd-final-4 and pd-final-5 ran from the working tree: pd-final-4 with the
scripts of commit 18be879 and the step that moves the port buffers,
pd-final-5 with the repair on the global routes changed as the table says.
Both steps were committed afterwards (commits dce541b and b13814c), and
pd-final-6 ran with the scripts of commit b13814c.

Sign-off's figures (slack at SS, TT and FF in each mode, from ``--only
slack,electrical``; the drop from ``--only ir``):

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         pd-final-2  pd-final-3  pd-final-4  pd-final-5  pd-final-6
=============================  ==========  ==========  ==========  ==========  ==========
Setup, func, SS (ps)           +29.4       +33.7       +37.9       +38.3       +35.0
Hold, func, FF (ps)            +7.0        +13.4       +13.9       +13.7       +13.1
Hold, shift, worst (ps)        -17.1 (FF)  +6.7 (FF)   +13.9 (FF)  +13.7 (FF)  +13.1 (FF)
Slew over the limit (pins)     4           1           10          10          0
Ports without a buffer         2           0           0           0           0
Static drop, VDD and VSS       1.45%,      not run     not run     not run     see the
                               1.44%                                           sign-off run
=============================  ==========  ==========  ==========  ==========  ==========

pd-final-2
----------

The flow now reads ``constraints/shift.sdc`` as a second mode after the tree,
so repair pads the paths that scan_clk times across the three trees. The
register handshake misses of the first run (-196 ps) are gone. The flow's own
extracted timing read +1.6 ps of shift hold at FF, and sign-off read -17.1 ps
on two scan inputs (``scan_in[3]`` to ``u_queue.read_hold[7][101]``). The
inputs' budgets count from the mean clock arrival, and the two tools pick
different registers for it (283.8 ps in the flow, 272.6 ps in sign-off at FF).

scan_clk, a clock in shift mode, was no longer buffered by the later repair
and drove the three root muxes directly (0.63 ns of slew at SS), and repair
had removed the new buffer on ``scan_in[0]``. The denser grid passed the drop
(VDD 1.45% at a clock buffer near x 240 um, y 44 um; VSS 1.44% at the low
ingress FIFO), and routing, placement and crossings passed.

pd-final-3 and pd-final-4
-------------------------

scan_clk gets a port buffer and one buffer beside each root mux, every port
buffer is kept with dont_touch, and the hold margin went from 10 to 20 ps.
Slack then passed in both modes at every corner. In pd-final-3 the kept buffer
of ``scan_out[9]`` sat next to the chain's last flop and drove the long wire
to its pin (0.351 ns). In pd-final-4 each port buffer stands beside its pin,
which cleared that, but ten leaves of the scan_en tree read 0.350 ns after
detailed routing. Both modes hold scan_en by case analysis, so the repair on
the global routes had left the net alone.

The scan output gate of chain 9 was resized by repair in pd-final-4 (AND2x2
in RVT to AND2x6 in LVT), which stopped the scan shift script's trace. The
trace now matches the gate by function.

pd-final-5 and pd-final-6
-------------------------

Adding -case_ports and a slew margin to the repair on the global routes did
not move the ten scan_en leaves (0.354 ns in pd-final-5). Both modes hold
scan_en constant, so the timer propagates no slew on its nets: the flow read
64 ps at ``rebuffer390/A`` where sign-off read 354 ps, and with the case value
lifted the flow read 374 ps there too. The INVx1 that drives those leaves
(``rebuffer359``, 22 fF over 70 um) had been sized for a constant. In
pd-final-6 the flow lifts the case values of scan_en and test_mode for one
more repair of the design rules on the global routes, and sets them again.
The timer then finds no slew violation with the case values lifted.

On pd-final-6 every item of slack and electrical passes in both modes at SS,
TT and FF; the only failures left were the pending rows that no longer match a
miss. Its extracted timing in the flow read +30.7 ps of setup at SS and +14.6
ps of hold at FF, against sign-off's +35.0 ps and +13.1 ps. The layout has
40,802 um2 of cells and macros (51%) and 104,539 cells without taps and fill,
with about 10,700 hold buffers inserted for the two modes and the 20 ps margin
call for. Global routing ended with no overflow and detailed routing with 0
violations. pd-final-6 is the layout of the second whole sign-off run.

