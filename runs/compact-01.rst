Compact 01: first floorplan and layout in the rectangular slot
==============================================================

The compact derivative's first layout, from the patched RTL's synthesis at 909 ps without xp33
cells to the spare clusters and GDS, in ``build/compact`` on 8 threads (``make compact-synth``,
``make compact-place``, ``make compact-spare``). It decided the frozen outline and showed one
clock pin over the slew that the tree is built for.

Synthesis and outline
---------------------

Synthesis gave 51,462 logic cells (51,544 with buffers and ties), 10,143 flops, 6,615.3 um2 of
cells, 8.5% SLVT and a layout estimate of +0.1 ps at 909 ps. The equivalence check proved the
netlist equal to the patched RTL.

The outline script solved the section's equation on the scan netlist:

.. code-block:: text

   Outline: 10143 scan flops, cells 7354.8 um2, macros 15449.3 um2
   Outline: die 214.812 x 179.010 um (38453.5 um2, 1.2000:1), core 36770.8 um2, utilization 62.02%

This die is now frozen in ``compact/compact.mk``. The memory script put the five columns from
the core's left edge at y = 6.48 um, up to 174.768 um under the core's top edge at 176.850 um,
and the error memories at x = 195.932 um from y = 90.720 to 175.008 um.

Placement and global route
--------------------------

==========================  ==========  ========  =====================================
Stage                       Setup, SS   Hold, FF  Overflow
==========================  ==========  ========  =====================================
Placement (ideal clocks)    29.8 ps     21.1 ps   58 tracks in 58 gcells (trial route)
Global route                15.3 ps     -9.7 ps   68 tracks over the derated capacity
ECO round on the route      24.0 ps     7.5 ps    0 router violations
==========================  ==========  ========  =====================================

The placed figures have scan flops, clock gates, 5% OCV and the uncertainty in, and meet the
909 ps period with 3% of it in hand. The placed cells take 7,713.1 um2, 62.99% of the core with
the macros, and 11.1% of them are SLVT. At global route 65 of the 68 tracks over the derated
capacity are on M6, one track each, at the pin edges of C3 to C5 where the two sets meet, and
no gcell edge is short of a track. The router's tightest area is at (152, 75) um, in the middle
of the logic, at 104% of what detailed routing can fill, and no part of the die is above 100%.
Three hold ends at FF missed by up to 9.7 ps at global route. The router left no violation, and
the ECO round on the routed database (260 cells added, 67 nets routed again) left +24.0 ps of
setup at SS and +7.5 ps of hold at FF.

The congestion map (``make compact-congestion-picture``) shows the share of the signal layers'
tracks in use in each gcell of a global route on the clock tree's database. On this database it
showed the most used area of the logic in a band at x = 140 to 160 um and y = 60 to 120 um,
where the lanes meet the window's bundle, below the full capacity, with the over-capacity gcells
only at the pin edges of C3 to C5. The placement picture showed the window registers beside C5,
the lanes in the middle of the logic over most of its height, the direction search in its lower
part, the accumulators under the error memories and the register file at the AXI pins in the
lower right corner. Both pictures were remade on the Compact 03 database, whose placement
differs only by the repair's slew margin, and are committed with that record, where they show
the same arrangement.

Clock pin slew
--------------

The clock check on the final database (``make compact-spare-clock-check``) passed but read
59.7 ps at ``u_dbk_a2.u_mem/clk`` at SS, against 60 ps allowed and the 45 ps that the tree is
built for:

.. code-block:: text

   mode   corner clock    registers     min    mean     max   skew macros          pins   slew  over  worst pin
   func   SS     clk           9693   336.5   343.6   359.4   22.9 353.9-376.5    10745   59.7     0  u_dbk_a2.u_mem/clk

A memory's clock pin is at the top of its pin edge, so the upper set's pins lie 2 um under the
core's top edge. The clock tree step hangs each memory on a copy of the nearest free leaf
buffer, halfway along the wire, and for ``u_dbk_a2`` the nearest free leaf was 89.2 um away.
The lanes near the top are behind clock gates, so their leaves do not count. Halfway, the copy
drove 44.6 um of wire into the pin's 25 fF. The fix puts a second buffer next to each pin whose
copy would stand more than 20 um away (Compact 02) and moves the copy next to its leaf buffer
(Compact 03).

What was not run
----------------

No sign-off run was made on this database. The floorplan check of the rectangle was not yet
written, and the spare clusters (70 of 12 cells) were checked by the spare-cell check only.
