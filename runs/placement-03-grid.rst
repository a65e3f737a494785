Placement 03: power grid over the memory columns
======================  ===============  ==============================
Figure                  Uniform grid     Denser over the columns (kept)
======================  ===============  ==============================
Worst drop, VDD         15.6 mV, 2.48%   12.6 mV, 2.00%
Worst drop, VSS         15.3 mV, 2.42%   12.8 mV, 2.04%
======================  ===============  ==============================

With the denser straps the worst node moves out of the columns into the lane area, where the
trial logic's power sits, so the memories no longer set the drop. The limit is 3% per rail.

The first grid left part of each memory's M4 supply stripes unjoined. The drop analysis
named ten memory pins with metal that no wire or via joined to a source, the worst
u_dbk_a0.u_mem/VDD with 0.9% of its area.

The macro grid's halo of 1 um on all sides stopped its M5 straps short of the stripes next to
the abutting memory of the same column. With the halo on the left and right sides only, the
straps reach every stripe, no pin is left with unjoined metal, and no via between M4 and M5 is missed.

Not run: the drop with the design's own power and activity, and with the SoC's real bump
positions, which the integration gives.
