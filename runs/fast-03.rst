Fast 03: the grade on the updated kit, signed off
=================================================

The grade's netlist (Fast 01) laid out on the updated kit (Fast 02), with an ECO round on the
routed database and the hand-off's spare clusters, signed off at 833 ps. ``make fast-spare``
builds it in ``build/fast`` on 8 threads. A rebuild in a clean clone of commit 2d53af7 gave the
same final DEF (sha256 f8ba6814), the same DEF before the spare cells (5bd235e6) and the same
GDS (3d0b3628).

Stages
------

The stage timing reads each database at SS and FF with the updated kit's layer RC before
routing and its extraction rules after (``make fast-placed-timing``, ``make fast-timing-STAGE``,
``make fast-class-timing``).

==========================  ==========  ========  ===============================  ========
Stage                       Setup, SS   Hold, FF  Overflow or markers              SLVT
==========================  ==========  ========  ===============================  ========
Placement (ideal clocks)    17.1 ps     24.9 ps   41 tracks in 41 gcells (trial)   11.5%
Clock tree                  9.8 ps      5.4 ps    -                                11.8%
Global route                1.2 ps      7.7 ps    39 tracks in 39 gcells           15.8%
Detailed route, extracted   4.8 ps      7.5 ps    0 router violations              -
ECO round on the route      15.1 ps     8.2 ps    0 router violations              15.7%
Spare clusters (final)      15.1 ps     8.2 ps    0 wiring faults, 0 markers       15.5%
==========================  ==========  ========  ===============================  ========

The overflow counts tracks over the derated capacity of their gcells, as the flow's global
router sets it, and none over the full capacity. The placement meets 833 ps with 17.1 ps in hand,
so the layout went on without a change.

The ECO round (``flow/eco.tcl`` on ``5_3_fillcell.odb``, written as ``5_route.odb``) repairs
setup to 15 ps and hold to 5 ps on extracted parasitics at SS and FF, with the banned cells and
the HB delay cells kept out of the setup repair:

.. code-block:: text

   worst slack max 4.69
   worst slack min 7.54
   [INFO RSZ-0051] Resized 23 instances: 8 up, 0 up match, 0 down, 15 VT
   [INFO RSZ-0032] Inserted 153 hold buffers.
   ECO: 153 cells added, 111 nets routed again
   worst slack max 15.08

The spare stage of the hand-off then places 82 clusters of 12 cells in the fill's free sites
(984 cells, 1,022 fill cells giving way) and routes their ties on M2 and M3.

By path class
-------------

Worst slack in ps, with the failing ends where there are any, on the metal-change database at
833 ps (Fast 01) and on the grade's final database (``make fast-class-timing``):

==============================  ====================  ============  ===========  ==========
Class                           Setup, hand-off       Setup, grade  Hold FF,     Hold FF,
                                                                    hand-off     grade
==============================  ====================  ============  ===========  ==========
Deblocked input                 -57.5 (144 of 382)    16.1          15.8         28.0
Source input                    -57.3 (31 of 151)     18.8          26.4         30.5
Result ready input              -51.3 (130 of 134)    45.2          47.7         31.4
Register inputs                 103.5                 195.6         11.1         13.0
Core reset and scan inputs      -51.4 (4 of 19)       16.3          26.8         29.7
Stream ready outputs            1.4                   111.7         102.6        55.8
Result outputs                  150.9                 133.1         50.1         42.2
Register outputs                485.4                 492.4         58.6         57.8
Scan outputs                    -49.6 (3 of 8)        99.6          62.9         45.9
Pixel memory read               -10.1 (4 of 220)      91.0          210.7        201.0
Pixel memory write              -53.5 (10 of 1,300)   142.0         21.0         16.0
Error memory read               320.3                 320.6         199.9        198.9
Error memory write              150.2                 271.2         29.2         25.3
Window registers                -60.8 (156 of 2,272)  86.5          11.9         12.0
Window to lanes                 -64.4 (616 of 1,036)  20.1          24.5         22.8
Inside the lanes                -66.0 (616 of 3,586)  15.7          10.0         10.0
Lanes to accumulation           -26.0 (5 of 108)      124.2         26.2         26.6
Accumulation                    -64.7 (398 of 1,888)  22.2          13.5         8.8
Direction search                -70.2 (264 of 4,764)  15.1          7.4          8.2
Candidate scheduler             -68.6 (318 of 2,772)  64.5          15.3         14.7
Pixel writer                    -60.0 (179 of 1,112)  16.1          15.2         14.7
Result stream                   -59.0 (146 of 1,900)  45.2          14.2         12.9
Register file                   22.5                  16.3          11.1         11.0
Core to register clock          22.5                  16.3          33.4         23.6
Register to core clock          -32.5 (127 of 513)    104.1         29.7         31.5
Clock gate enables              118.8                 164.9         176.1        183.1
==============================  ====================  ============  ===========  ==========

The worst path is still the direction search's stage-2 sum of Fast 01, now with 702 ps from the
launching register's output to the capturing register's input, against 772 ps on the hand-off's
layout:

.. code-block:: text

   Startpoint: u_dir.g_slot[2].stored[3]$_DFF_P_
   Endpoint: u_dir.s2_unit_sum[22]$_DFF_P_
     49.7  394.4 ^ u_dir.g_slot[2].stored[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      0.0 1096.3 ^ u_dir.s2_unit_sum[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
    -30.0 1103.4   clock uncertainty
     28.8 1132.2   clock reconvergence pessimism
    -20.8 1111.4   library setup time
           15.1   slack (MET)

No class fails on the grade. The direction search, the lanes, the deblocked and source inputs,
the pixel writer and the register file hold the least setup slack, 15 to 19 ps, which is where
the ECO round's 15-ps margin stopped. The memory classes carry sign-off's 10% derate on their
typical-only views and are estimates: the pixel memory read keeps 91.0 ps and the writes 142.0 ps
at SS, and hold at the memory inputs 16.0 ps at FF.

Sign-off
--------

The first whole sign-off run of ``signoff/cdef_search_fast.toml`` on this database passed every
check but record, which had no rows for the configuration yet (29 passed; antenna, rebuilt and
levels not applicable; the faults not yet listed). The run that followed with ``--record``, at
commit 12cd058 on the same database with the GDS written with fixed dates, wrote the
configuration's 13 rows in ``runs/signoff.csv`` with the same figures, in 43 minutes on 10 jobs:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   faults       8 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cdef_search_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration's eight release faults, run by ``--only faults`` on a copy of the configuration
with each fault's release flag off, were all caught in 62 s: the floorplan check on a turned
memory, scan shift on a chain cut short, the reset check on an undriven reset, the clock check on
a small clock buffer, the SLVT share on a placement made all SLVT, the banned-cell check on the
frozen layout, the spare check on a missing cluster and the extra bench on a register file that
keeps commit over its reset.

==============================  =================================================
Figure                          Sign-off
==============================  =================================================
Setup at SS, func               17.8 ps (TT 118.8, FF 172.3); shift 4,602.8 ps
Hold at FF, func and shift      8.2 ps (TT 13.5, SS 23.8)
Clock skew, port skew           42.5 ps, 12.4 ps
Clock insertion at SS           322.3 ps (clk), 326.3 ps (reg_clk)
Static IR drop                  2.08% (14.6 mV)
Power at TT, workload           108.0 mW (sign-off); 103.1 at SS, 108.5 at TT, 117.7 at FF
                                (``make fast-power-corners``); standard-cell leakage
                                0.614 mW at SS
Cells                           52,549 logic cells, 61,796 placed standard cells
Utilization                     46.19% of the core area at the end
Superblock interval             11,310 cycles
Coverage                        99.06% of lines, 98.94% of branches
Mutants caught                  93.3% (28 of 30), control 90.0% (18 of 20)
DRC, router                     0 violations, 0 router violations
==============================  =================================================

The frozen table holds the ports, pins, pin order and outline to the frozen design's final DEF.
Against it the grade added 9,769 cells, removed 8,469, resized 41,774 and moved 51,994, since it
is a new layout of a new netlist; 69,510 nets differ in their routes.

Own checks
----------

``make fast-checks`` passed: the starting utilization 54.43% of the L-shaped core, the five
memory columns, the notch, pins and routing layers, 8 chains, 82 complete spare clusters with
every cell within 18.36 um of one, no banned cell in the DEF and the netlist of 61,809 cells,
SLVT 15.49% of 61,796 cells, scan shift through all eight chains, the four-state reset on the RTL
and the final netlist, the equivalence of the synthesized netlist to the grade's RTL, and the
extra bench on the grade's RTL (3,066 checks).

=======  ==========  ========  ========  ========  ========  =========
Mode     Corner      Clock     Min       Mean      Max       Pin slew
=======  ==========  ========  ========  ========  ========  =========
func     SS          clk       322.0     328.3     341.2     45.9
func     SS          reg_clk   322.1     331.0     332.6     28.4
func     FF          clk       191.0     197.0     206.3     34.4
func     TT          clk       238.8     244.6     255.3     38.1
=======  ==========  ========  ========  ========  ========  =========

Arrivals are in ps at the registers, slews the worst clock pin of the tree against the 60-ps
limit. Shift mode gives the same figures.

``make fast-views`` wrote the grade's views from this database, and ``make fast-check-views``
read them back: every check passed, and the SDC views carry the periods of 833 and 1666 ps with
port slacks within 0.005 ps of the grade's own constraints.

The power at each corner takes the activity of the record run. Against the hand-off, the grade
draws 9.4 mW more at TT: 3.1 mW of it is the higher stated memory power, and the rest the faster
clock and the larger netlist. Its standard-cell leakage at SS is 0.614 mW against the hand-off's
0.406 mW, since the grade carries 15.5% SLVT and had no leakage recovery.
