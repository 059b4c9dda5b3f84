Routing and final layout of the RTL
===================================

``make route`` (``flow/route.tcl``) routes the tree's database globally,
repairs timing on the global routes, checks antennas, routes in detail and
fills the rows. ``make final`` (``flow/final.tcl``) writes the final
database, DEF and netlist, checks the wires with the router's checker,
extracts them and times both corners, and ``scripts/merge_gds.py`` merges the
layout with the kit's cell layouts in KLayout. Signals route on M2 to M7 and
clocks on M4 to M7. Every step runs on 8 threads pinned to cores 0 to 7.

=====================  ==========  =====================================
Step                   Wall time   Output
=====================  ==========  =====================================
``make cts``           0.8 min     ``4_cts.odb``, ``.def``
``make route``         0.8 min     ``5_1_global_route``, ``5_2_detailed_route``, ``5_route``
``make final``         2.9 min     ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
=====================  ==========  =====================================

Detailed routing itself took 13 s, far less than the hour that was allowed
for, so it ran in the foreground. Most of ``make final`` is the GDS merge,
which reads 1.09 million fill cells from the DEF.

Results
-------

===========================  ==============  ==============  ==============
Slow corner (SS)             After the tree  Global route    Final, extracted
===========================  ==============  ==============  ==============
Setup WNS (ps)               +23.1           +18.0           +22.9
Setup TNS (ps)               0               0               0
Hold WNS (ps)                +33.5           +35.9           +34.6
===========================  ==============  ==============  ==============

===========================  ==============  ==============  ==============
Fast corner (FF)             After the tree  Global route    Final, extracted
===========================  ==============  ==============  ==============
Setup WNS (ps)               +248.3          +251.2          +246.2
Hold WNS (ps)                +10.1           +10.1           +8.8
===========================  ==============  ==============  ==============

Before its repair the global route read +4.2 ps of setup at SS and +1.6 ps of
hold at FF. The repair there added 337 setup buffers and 1,637 hold buffers.
The final layout has 40,579 um2 of cells and macros (51%), 102,321 cells
without taps and fill, 12,824 taps and 1,086,880 fill cells.

Global routing converged with no overflow. Its first routes were short by
4,132 tracks on 2,517 gcell edges, cleared in one extra round. The tightest
area is 115% of what detailed routing can fill, at x 143 um, y 118 um in the
central channel beside the trunk, and 0.4% of the die is above 100%.
The kit's technology LEF states no antenna rules, so the antenna check has
nothing to find (0 violations) and the kit has no diode cell for a repair.
Detailed routing ended with 0 violations, and the final check of the wires
found 0. Wire length is 1,086,564 um with 1,163,381 vias.

============  ==========  ==========  ==========  ==========  ==========  ==========
Layer         M2          M3          M4          M5          M6          M7
============  ==========  ==========  ==========  ==========  ==========  ==========
Wire (um)     121,237     226,789     220,434     246,798     190,968     80,335
============  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup paths at SS run in the ingress line side
(``u_ingress_line.commit_event`` to ``committed_words[11]``, +22.9 ps) and the
distributor (``u_dist.stage2_entries[10]`` to ``u_refill.s3_count[10]``,
+29.4 ps). The worst hold path at FF is ``u_dist.u_window.map_data[29]`` to
``window[884]`` (+8.8 ps).

The GDS is ``build/pd/6_final.gds`` (224 MB). Every used cell has its kit
layout, apart from the four fake memories, which keep the outline and pins of
their LEF because the kit has no layout for them. The vias are drawn, as the
27 via cells with their cut layers show.

The failed route
----------------

The first detailed route did not close. It stopped after seven rounds with
1,206 violations, and 1,254 of the 1,500 in an early round lay within 20 um of
x 21 um, at the east edges of the three ingress FIFOs::

    violation type: Metal Spacing
        srcs: net:_019787_ inst:u_ingress_fifo_high.u_macro
        bbox = (21.3400, 62.1600) - (21.3970, 62.1840) on Layer M4
    violation type: Lef58SpacingEndOfLine
        srcs: net:_019787_ net:VSS

The register file's M4 pins are 24 nm squares that stand 76 nm from its M4
obstruction, with its supply pins ending 48 nm from the edge. The router was
running M5 over the macro edge and dropping vias onto the pins from above, and
each via's M4 enclosure reached into the obstruction and the supply pins. An
M5 obstruction 1 um wide over the pin edge of each register file
(``REGFILE_PIN_STRIP``) keeps the pins on M4. A trial detailed route with it
fell to 20 violations in four rounds, none at the FIFOs, and the full route
then closed at 0. The VCG FIFO is the same macro in the same orientation and
did not fail, and no cause was found for the difference. It gets the same
obstruction.

Two other runs stopped on the way. Fill cells of the R flavour alone could not
fill the gaps between SLVT cells, so the fill takes FILLER and FILLERxp5 in all
three flavours. The first final timing read -24.2 ps of hold at FF because the
extracted parasitics had not been handed to the timer, so ``flow/final.tcl``
writes the SPEF and reads it back, and ``scripts/clock_report.tcl`` does the
same on a routed database.

Seen to fail
------------

``scripts/merge_gds.py`` was run on the final DEF with a copy of the platform
in which the SLVT cells' layout file was the RVT one, and stopped with exit
code 1::

    merge: no layout for 8 cells, such as AO22x2_ASAP7_75t_SL, BUFx12f_ASAP7_75t_SL, ...

Not done
--------

- Metal density fill was not added. The kit has no fill rules for it, and the
  router's checker cannot judge its M5 density limits, which name no window.
  Decap cells were left out, because placed after routing they meet the
  wires.
- The fast corner shares the one set of extraction rules of the kit with the
  slow corner.
- Sign-off (``signoff run``) was not run on the final layout, and neither were
  KLayout's DRC and LVS. The shift mode was not timed.
- The GDS holds no layout inside the fake memories.
