Placement 03: power grid over the memory columns
=================================================

Trial netlist, as in placement 01. The static drop was estimated on the placed design at the
slow corner (0.63 V), with each 256x128 memory at 3.0 mW and each 256x64 memory at 1.8 mW,
the cells at the timer's default activity, and the supply fed from bumps on a 50 um grid
(``analyze_power_grid -source_type BUMPS``, bump pitch 50 um, size 1.6 um). M8 and M9 had the
resistances of the extraction rules (8.4e-3 and 8.9e-3). The trial logic draws about 55 mW
and the memories 34 mW, so the cell share of these figures is not the design's. They are
estimates.

Two grids were compared. The uniform one runs M7 straps every 10 um and M9 straps of 1.6 um
every 25 um over the whole core. The one kept halves both pitches over the five memory columns
(M7 every 5 um, M9 2.0 um wide every 10 um) and keeps the coarse pitch over the logic.

======================  ===============  ==============================
Figure                  Uniform grid     Denser over the columns (kept)
======================  ===============  ==============================
Worst drop, VDD         15.6 mV, 2.48%   12.6 mV, 2.00%
Worst drop, VSS         15.3 mV, 2.42%   12.8 mV, 2.04%
======================  ===============  ==============================

With the denser straps the worst node moves out of the columns into the lane area, where the
trial logic's power sits, so the memories no longer set the drop. The limit is 3% per rail.

The first grid left part of each memory's M4 supply stripes unjoined. The drop analysis named
ten memory pins with metal that no wire or via joined to a source, the worst
u_dbk_a0.u_mem/VDD with 0.9% of its area. The macro grid's halo of 1 um on all sides stopped
its M5 straps short of the stripes next to the abutting memory of the same column. With the
halo on the left and right sides only, the straps reach every stripe, no pin is left with
unjoined metal, and no via between M4 and M5 is missed.

Not run: the drop with the design's own power and activity, and with the SoC's real bump
positions, which the integration gives.
