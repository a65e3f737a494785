Placement 01: channel blockages stop legalization
==================================================

The synthesized netlist of the design did not exist yet, so this run and the next three used a
trial netlist: the top's ports, the twelve memories in their wrappers under the instance names of
the floorplan, and about 53,000 cells of arithmetic and registers on both clocks in place of the
units. Its figures test the floorplan, scan and grid scripts. They say nothing about the
design's timing or area.

The memory placement put partial blockages (at most 30% of cells) over the two pin channels and
a 6 um strip on the lane side of C5, to keep room for the hold buffers that the memory inputs
need after the clock tree. Global placement honoured them, but detailed placement failed its
placement check on 3115 tap cells, all at the ends of rows under those blockages.

The legalizer takes every blockage as hard, so the tap cells at the ends of the channel rows
counted as cells outside rows, and no later step could have put a hold buffer in a channel.
The blockages now only steer global placement. A hook after global placement removes them
before the design is resized and legalized.

===========================  ==================  =========================
Figure                       Blockages kept      Released after placement
===========================  ==================  =========================
Detailed placement           failed, 3115 cells  legal, check clean
Cell area in channel 1 rows  (not reached)       11.4%
Cell area in channel 2 rows  (not reached)       7.5%
Cell area beside C5 (6 um)   (not reached)       8.1%
===========================  ==================  =========================

Not checked here: whether 30% leaves enough room for the hold buffers. That is seen only after
the clock tree and hold repair on the design's own netlist.
