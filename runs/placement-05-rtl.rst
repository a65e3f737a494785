Placement 05: first netlist of the RTL
=======================================

The first synthesized netlist of the whole RTL came from a trial synthesis at six lanes, before
``make synth`` had written its own: 50,846 cells, 10,143 flops, 6,517 um2 of cells. The flow
ran on it unchanged, with the committed constraints. Figures are at the slow corner (0.63 V,
100 C) with ideal clocks and placement parasitics. The memories have a typical view only, so
every figure that rests on them is an estimate.

Outline and checks
------------------

::

   Outline: 10143 scan flops, cells 7256.6 um2, macros 15449.3 um2
   Outline: die 293.328 x 183.330 um, notch from x 175.986 y 100.710, L-shaped core 42040.5 um2, utilization 54.01%

The core is 179.01 um high against 170.16 um for a memory column. The floorplan check first
failed on this netlist::

   FAIL chain 0 forks or breaks after 638 cells
   FAIL chain 0 does not end on scan_out[0]
   FAIL 9513 of 10143 scan flops are on the chains

The chain was whole. Repair had put a CKINVDCx20 inverter on the output of a flop with a heavy
load, and the check followed only BUF, INV and HB cells. With CKINVDC cells followed too, it
passes with eight chains of 1268, 1268, 1268, 1268, 1268, 1268, 1268 and 1267 flops, and a
lockup latch in chain 7.

Placed timing
-------------

The first placement missed the -45 ps goal by far. The changes below, each run in turn,
brought the core clock in:

==================================================  ============  ============
Flow                                                clk WNS (ps)  clk TNS (ps)
==================================================  ============  ============
As committed, no setup repair in placement          -81.7         -1663.8
Setup repair after resizing                         -21.0         -46.9
Chain tails by lightest output load                 -62.1         -129.3
Ports buffered with BUFx4                           -30.6         -450.0
Setup repair moved after legalization               -46.8         -287.3
HB delay cells kept out of placement                -12.3         -58.1
Final grid (below), build updated step by step      -16.9         -70.9
The same settings, two builds from clean            +20.7         0
==================================================  ============  ============

After the setup repair the worst paths ran from chain tails to ``scan_out``, which the
functional constraints time with 450 ps outside. Their port buffers had been sized down to
HB1xp67 (170 ps into the 10 fF load) during timing-driven global placement, and repair leaves
port buffers alone. Naming BUFx4 for port buffering did not hold, because the sizer went to
the delay cell again. The delay cells are now out of reach in every placement step and stay
free for hold repair after the clock tree. The last two rows share every setting: the build
that had been updated step by step from earlier runs gave -16.9 ps, and two builds from clean,
one of them repeated on the same folder, gave +20.7 ps. The clean figures are the ones kept.

==================  ============  ============  ==========
Mode and clock      Setup WNS     Setup TNS     Hold WNS
==================  ============  ============  ==========
func, clk           20.7 ps       0             27.0 ps
func, reg_clk       354.8 ps      0             0.5 ps
shift, clk          4807.5 ps     0             25.8 ps
shift, reg_clk      4889.0 ps     0             0.5 ps
==================  ============  ============  ==========

Cells grew to 7612.0 um2, which puts the L-shaped core at 54.85%. SLVT cells are 12.8% of
55,523. A trial global route overflows 34 tracks in 33 of 989,964 gcells. ``reg_clk`` has
19.5% of its period to spare. Hold is not repaired before the clock tree, and the 0.5 ps on
``reg_clk`` is under ideal clocks.

No core path misses. The tightest, for the owners of the lanes and the direction search:

=========  ==========================================  ===========================================
Slack      Start                                       End
=========  ==========================================  ===========================================
20.7 ps    g_lane[3].u_lane.s2_negative[4]             g_lane[3].u_lane.s3_sum[10]
30.3 ps    u_dir.g_slot[12].stored[3]                  u_dir.s2_unit_sum[23]
=========  ==========================================  ===========================================

Power grid
----------

The drop estimate of placement 03 (bumps every 50 um, memories at their stated power, cells
at the timer's default activity), now ``make drop-estimate``, gave 3.70% on VDD and 3.09% on VSS on this netlist, over the
3% limit. The worst node sat at the top of the lane area, near the notch's left edge, in the
dense arithmetic of the direction search. Trials of the grid:

===================================================  ===========  ===========
Grid                                                 VDD drop     VSS drop
===================================================  ===========  ===========
As in placement 03                                   3.70%        3.09%
M8 and M9 2.0 um every 10 um over the whole core     2.67%        2.58%
The same, M7 every 5 um over the whole core          2.30%        2.14%
The same as the second row, M5 every 2.7 um          1.44%        1.39%
Kept: fourth row, M7 and M9 heavier on the columns   1.44%        1.39%
===================================================  ===========  ===========

In the grid kept, M9 is 3.0 um wide and M7 runs every 5 um over the memory columns.

The rails between M5 straps were the limit in the dense logic. M5 straps every 2.7 um left
the overflow of the trial route about the same (34 against 39 tracks), where M7 straps over
the whole core would have taken signal tracks from the bundle between the window and the
lanes. M8 and M9 carry no signals, so they cost nothing.

Not checked: the clock tree, hold repair and routing, the drop with the workload's activity,
and the netlist of ``make synth``, which had not been written.
