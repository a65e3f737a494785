Route 02: global route
======================

The global route runs on M2 to M7 with the platform's layer adjustment of 0.25, and the
repair that follows it is the project's own hook, so that the constraints are read again
against the routed clock and the HB delay cells stay out of the setup repair. Figures are on
the clock tree of route 01, before the slew limit of route 04.

Overflow
--------

After repair the route left 27 gcell edges one track over their adjusted capacity, nearly
all on M6 at the pin edges of the memory columns at x = 80 um and x = 113 um, near the middle
of the column height. None was over the full track count, and by the router's
own estimate the tightest area needed 98% of what detailed routing can fill. Lower
adjustments were tried to clear the count:

===========================  ================================  =============  ======================
Layer adjustment             Edges over the adjusted capacity  Tightest area  Die over full capacity
===========================  ================================  =============  ======================
0.25 on M2 to M7 (platform)  27                                98%            0.0%
0.15 on M6                   12                                105%           0.1%
0.15 on M5 to M7             13                                105%           0.1%
0.10 on M6                   2                                 115%           1.0%
0.10 on M5 to M7             1                                 116%           1.1%
===========================  ================================  =============  ======================

Each lower adjustment cleared edges only by counting tracks that the detailed router needs,
and raised the share of the die that it cannot fill. The platform's 0.25 was kept, and the
route is taken as free of overflow where it counts, against the full capacity. Detailed
routing confirmed it on every run (routes 03 and 05).

Timing report
-------------

The first stage report ran a new global route of its own on the saved database, and read
-24.1 ps where the flow had left +17.6 ps:

========================================  ===================  ===============================
Report on the global route                clk setup WNS at SS  Worst path
========================================  ===================  ===============================
Routed again in the report's own session  -24.1 ps             rst_n to u_writer.src_count_err
The flow's saved routes                   +17.3 ps             rst_n path at +26.3 ps
========================================  ===================  ===============================

Both read the same constraints at the same corner. A second route of the same placement gives
other detours, and the reset path from ``rst_n`` (450 ps outside, five cells inside) moved by
50 ps. ``make timing-grt`` now takes the routes that the flow saved, which the detailed router
also follows.

Hold repair
-----------

Hold repair on the routed clock added 2,100 buffers to the 1,061 of the tree stage, most of
them on the pixel inputs of ``u_writer`` (hold at FF down to -26 ps with the input delay of 0
against the mean arrival). A hold margin of 0, 2 or 5 ps left the count within 140 buffers and
the worst hold at +8.6 ps, so the margin of 5 ps stays.
