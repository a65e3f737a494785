Route 04: clock tree slew
=========================

The project's clock check reads the slew at every pin of the tree (buffers, gates, memory and
register clock pins) at every corner, with nominal delays and extracted wires, and fails over
60 ps. On the first complete route (trial floorplan of route 03, tree of route 01) it failed
at SS and at TT: the register clock pins stayed under 40 ps, but 19 inputs of leaf buffers
and memory copies reached up to 73.5 ps. They hung on upper nets of fanout 9 to 19 across 75
to 95 um, and the three worst of these also fed ten of the twelve memory copies, which stood
at the memory pins.

Each row below is a full run from the placement through detailed routing, measured by the
clock check on the routed database. Hold buffers count those of the tree and global-route
repairs together. Insertion is the clock check's (nominal delays), setup that of ``make timing-route``
where it was run.

=========================================  =====================  ===============  ===================  ============  ===============
Tree                                       Worst tree slew at SS  Pins over 60 ps  clk insertion at SS  Hold buffers  clk setup at SS
=========================================  =====================  ===============  ===================  ============  ===============
As in route 01                             73.5 ps                19               297 to 320 ps        3,560         +12.7 ps
Buffers at most 40 um apart                49.0 ps                0                446 to 471 ps        4,144         -
Buffers at most 80 um apart                67.0 ps                4                323 to 354 ps        3,586         -
Slew held to 45 ps on the clock paths      53.6 ps                0                337 to 370 ps        3,914         +11.2 ps
The same, memories out of the leaf search  45.3 ps                0                335 to 364 ps        3,783         -
The same, memory copies halfway (kept)     44.3 ps                0                335 to 362 ps        3,965         +32.4 ps
=========================================  =====================  ===============  ===================  ============  ===============

A shorter buffer distance met the limit, but the deeper tree cost 140 ps of insertion and
580 more hold buffers. Holding the clock paths to 45 ps while the tree is built met it at about
38 ps more insertion. Two faults of the memory hookup accounted for the rest: the leaf search
took a memory already hung for a register, and a copy at the memory pin stretched the upper
net by up to 61 um. The copy now stands halfway between the leaf buffer and the pin.

The kept tree reads, routed, 44.3 ps at SS, 34.6 ps at TT and 30.4 ps at FF as its worst pin,
and 33.7 ps at the register clock pins at SS. The 45 ps limit is set in the tree hook only,
and is not part of the constraints that sign-off reads.
