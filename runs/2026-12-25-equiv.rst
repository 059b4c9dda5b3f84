Equivalence of the placed netlist
=================================

The placed netlist (with scan flops swapped and stitched, and the placement's
repair buffers) was proved equal to the RTL by ``make equiv``, with scan_en,
test_mode and scan_clk held at 0 and the scan outputs left out. A copy of the
netlist with one inverter added on the D input of ``u_regs.u_port.cfg_ack``
was then checked the same way, and the check failed on ``cfg_ack``, as it
should.

=========================  ============  ===========
Run                        Verdict       Wall time
=========================  ============  ===========
rtl-equiv-1 (placed)       equivalent    19.6 s
rtl-equiv-bad-1 (fault)    different     124.8 s
=========================  ============  ===========

Both runs compared 114 outputs and 3,001 macro pins. The check leaves out
glitches and clock-domain crossings, the shift and test modes, the inside of
the macros, and everything after placement. The tool's own lines and settings
are in ``tools/logs/2026-12-25-equiv.rst``.
