First synthesis and the number of VCGs
======================================

The plan sized the block at about 50,000 cells with 16 VCGs, and let the
number of VCGs move between 12 and 20 after the first synthesis so that the
count comes nearest that figure. The whole RTL was synthesized at the slow
corner with every register kept, once at each end of the range that the
first count called for.

==========  ========  ==========  ==================================
NUM_VCG     Cells     Registers   Cell and macro area (um2)
==========  ========  ==========  ==================================
16          91,651    18,657      37,825.6
12          81,607    16,890      36,341.8
==========  ========  ==========  ==================================

Both counts lie well above the 50,000 of the architecture plan (section First floorplan), so NUM_VCG is 12, the lowest
accepted setting. The count is high because the cells are small: 12,300 um2
of standard cells for 81,600 cells is 0.15 um2 a cell, against the 0.2 um2
that the plan assumed. The area, which sets the outline, is close to the
plan's: 36,342 um2 of cells and macros against about 35,350.

Unit by unit at NUM_VCG = 16 (each unit synthesized alone, untimed, so the
counts are lower than in the whole design):

=================  ========  ==========
Unit               Cells     Registers
=================  ========  ==========
distributor        37,529    6,202
queue              16,953    4,762
encapsulator       12,926    2,932
ingress, line      8,751     2,175
ingress, fabric    7,298     1,107
scheduler          4,178     704
register port      2,315     630
=================  ========  ==========

The distributor's byte gather (every lane selects one byte from every VCG's
window) and the queue's per-bank address, write and read registers make up
most of the excess over the plan's estimate. After the timing fixes of the
next run the count at NUM_VCG = 12 is 84,968 cells (17,386 registers,
36,837 um2), from commit 26a1e3c.

Not covered: NUM_VCG above 16 gives each VCG a FIFO of 6 words, and the
window model shows such FIFOs running dry for VCGs that are read in every
cycle. Settings from 17 to 20 are therefore not supported as built.
