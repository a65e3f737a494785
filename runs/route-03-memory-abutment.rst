Route 03: memory abutment
=========================

Detailed routing of the committed floorplan ended with 10 violations that no further
iteration removed, all on M4 where set a sits on set b in a memory column:

===================  ==================================  ======================================================
Kind                 Place (x, um)                       Between
===================  ==================================  ======================================================
Spacing              18.86, 32.92, 66.33, 80.40, 113.82  the wire to rd_out[0] of set a and the memory of set b
Short                66.33, 80.40                        that wire and the memory of set a, or VSS
End-of-line spacing  66.31                               that wire and VSS
===================  ==================================  ======================================================

Cause
-----

Every memory's ``rd_out[0]`` pin is the M4 rectangle from 0.048 to 0.072 um above its lower
edge, on its pin side. The memory below has an M4 obstruction over its whole outline, and M4
wider than 25 nm needs 72 nm to other metal. In an abutting column the wire that reaches
``rd_out[0]`` of the upper memory lies 48 nm above that obstruction, so each of the five
columns gives one net that cannot be wired cleanly. The router left one or two markers for
each, and the extraction of the final report refuses the layout on the short of net
``_010400_``, so the flow stops before the netlist, DEF and GDS.

Trial
-----

The same netlist was run from the floorplan on, in a scratch build, with set a placed one row
(0.27 um) above set b in each column and every other setting unchanged:

================================  ==================================  ===================================  ============
Floorplan                         Router violations                   Final report                         GDS
================================  ==================================  ===================================  ============
Set a abutting set b (committed)  10, on M4 at y = 86.16 to 86.26 um  stops: extraction refuses the short  not streamed
Set a one row (0.27 um) higher    0                                   extraction, netlist and DEF written  streamed
================================  ==================================  ===================================  ============

The column then needs 170.43 um with its halos, inside the 179.01 um of the core. The five
nets were ``rd_out[0]`` of ``u_src_a0``, ``u_src_a1``, ``u_dbk_a0``, ``u_dbk_a1`` and
``u_dbk_a2``.

The floorplan must leave that row between the two sets. Until it does, ``make final`` cannot
complete on the committed floorplan, and the abutment test of the floorplan check and the
description of the columns must change with it. Routes 04 and 05 ran on the trial floorplan.
