Closing layout on the reviewed RTL
==================================

The review after the freeze changed the RTL (ABORTED counts the frames lost
past the encapsulator, idle regions close their gates, a CLIENT write takes
its weight with the rest; design review DR-22 to DR-25). Synthesis gives
87,726 cells against the frozen 84,777, most of them the frame-end marks of
the VCG FIFO words and windows. Run pd-final-7 is ``make final`` from
synthesis on 8 threads (about 5 minutes), on commit 87817ab; the layout in
``build/flow`` of the closing sign-off run is the same (the DEF is equal byte
for byte).

Outline
-------

Run fp-2 sized the first floorplan of the new netlist at 53%::

    floorplan: 12487 um2 of cells, 1325 um2 more for 18174 scan flops, 192 um2 of taps and 25351 um2 of macros
    floorplan: 53.0% of a core of 333.774 x 222.480 um, die 335.934 x 224.640 um

That die is 75,464 um2, over the slice's 75,000. The marks first covered all
128 memory words, 32 of which no VCG uses; they now cover the VCGs' 96. With
that, 53% still needs 75,349 um2, so the floorplan now shrinks the core to
the largest at 1.5:1 that fits the slice, and the start rises to 53.5%::

    floorplan: 53% would need a die of 75349 um2, over the 75000 um2 of the slice, so the core is shrunk
    floorplan: 53.3% of a core of 332.478 x 221.670 um, die 334.638 x 223.830 um
    floorplan: core 332.478 x 221.670 um, 53.5% of cells, taps and macros (target 53%)

Results
-------

Sign-off's figures come from ``signoff run --only slack,electrical,power,ir``
on the layout (run signoff-check-7, 19 minutes on 6 cores).

=================================  ==================  ==================
Figure                             pd-final-6          pd-final-7
=================================  ==================  ==================
Die (um2)                          81,076              74,902
Cells (synthesized)                84,777              87,726
Setup, func, SS, sign-off (ps)     +35.0               +38.4
Hold, FF, sign-off (ps)            +13.1               +14.1
Slew, capacitance, fanout          pass                pass
Static drop VDD, VSS               1.44%, 1.44%        1.43%, 1.49%
Power on the workload (mW)         213.4               189.0
clk_line insertion, SS (ps)        225.1 to 291.9      214.4 to 289.3
clk_line skew, SS (ps)             66.8                74.9
Gate coverage, SLVT share          96.4%, 0.58%        96.6%, 0.61%
Router violations                  0                   0
=================================  ==================  ==================

The power fell by 24 mW because the queue and encapsulator gates now close
while their regions are idle. The worst drop is at the south ingress FIFO
(10.5 mV on VSS) and the west one (10.0 mV on VDD).

The power map passes: the hottest point lies 5.2 um from the keep-out's
centre (15.92 mW), and the next, over the VCG FIFO memory, is 23% below it.
The trunk plan passes at SS and FF; its figures are in the design
specification's trunk section. The skew margin is 5 ps at SS, because the VCG
FIFO memory's write clock, 40 um from its registers, is the latest pin
(289.3 ps), and the ungated leaves are the earliest (214.4 ps early).

The floorplan check on the final DEF first failed on chain 0, whose scan
output gate repair had resized to AND2x4; the check now matches the gate by
function, as the scan shift does. Scan shift passes through the ten chains of
the routed netlist (18,046 flops).
