Long paths fixed in the RTL
===========================

The first placements of the whole RTL missed clk_line by 143 ps with 1,350
failing endpoints (run rtl-flow-2), and by 75 ps with 936 after the queue
registered its read data. Most failing paths ran from the distributor's refill
state (the VCG just read from its FIFO, and the VCG being flushed) through the
encapsulator's VCG choice into its context registers in one cycle, about 30
gates deep::

    Startpoint: u_dist.u_refill.flush_vcg[3]
    Endpoint:   u_encap.cur_len[105]
    slack -135.77 (VIOLATED)

Fixes, all in the RTL:

- The encapsulator registers its choice of VCG as a one-hot and reads and
  writes the context one stage later, which keeps the context loop at one
  cycle. The distributor's flush is registered before any use.
- To keep the FIFO round trip at 8 cycles, which the window model needs at a
  FIFO depth of 8, the FIFO write now leaves from the scramble stage.
- The queue byte of each payload byte is decoded as a one-hot a stage early.
- In the distributor, the spacing counter holds the spacing directly, the
  pointer adders are computed for both outcomes of a pop, and the read-ahead
  takes a local reset copy one cycle late.

=========================  ==============  ========  ========  ========  ========
Run (slow corner, placed)  clk_line WNS    TNS       Failing   clk_fab   Cells
=========================  ==============  ========  ========  ========  ========
rtl-flow-2                 -143.4 ps       -74,984   1,350     +66.9     101,337
before the fixes           -75.3 ps        -38,931   936       +36.1     82,360
rtl-flow-3 (26a1e3c)       +17.7 ps        0         0         +109.4    106,217
=========================  ==============  ========  ========  ========  ========

The cell counts in the last column are placed counts, with the placement's
buffers, except the middle row, which is the synthesized count. clk_cfg has
more than 1.7 ns to spare in every run, and placed hold is +17.8 ps. The
window model, set to the real queue latency of 4 cycles, still passes at 12
and 16 VCGs with these latencies and fails with one cycle more.

The trial tree on rtl-flow-3 gives clk_line 357.3 to 373.7 ps of insertion
at 16,206 clock pins with 16.4 ps of skew, and clk_fab 171.7 to 176.9 ps with
5.2 ps: clk_line is still over its 350 ps limit until the trunk is built as
the plan describes. After the trial tree and before any repair, clk_line's
worst setup slack is -4.6 ps and hold -18.2 ps.
