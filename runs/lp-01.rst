LP 01: leakage recovery by threshold swaps signed off
=====================================================

The recovery of commit 88b1f42 read the kit-update database as ``make eco`` rebuilds it (final
DEF sha256 c0bf071e) and changed the threshold of cells in place: SLVT to LVT or RVT, LVT to RVT.
No cell moved, none was added or removed, and no wire, via or fill changed. The recovered final
DEF is sha256 2c083b1f.

Footprints
----------

``make check-footprints`` compared the LEF of each cell in its three flavors (R, L and SL): size,
site, symmetry, every pin shape and every obstruction. All 212 cells agree but for their own
threshold implant (``RVTN`` and ``RVTP`` in R, ``LVTN`` and ``LVTP`` in L, ``SLVTN`` and
``SLVTP`` in SL), so no pair was left out of the swaps. ``make check-footprints-faults`` moved one
pin shape of AND2x2 in a copy of the LVT LEF, and the check then left that cell out.

Swaps
-----

The swap session timed func mode at SS on the updated extraction rules. The guard band is 15 ps
of setup slack at SS, the job's target, taken on the stage timing: that timing reads below
sign-off (its worst path of the kit-update database read +5.7 ps against sign-off's +17.6 ps), so
the band holds at sign-off with that much to spare, and paths already under it were left as they
were. Shift mode has over 4.5 ns of setup slack at SS, and a slower cell can only add to hold
slack, so neither decided a swap; both modes were timed at every corner afterwards.

In rounds from 300 ps of slack down to 18 ps, every LVT and SLVT cell off the clock tree whose
paths kept the round's slack moved one step up. Then the swaps of the round on any path under
the guard band were undone, and where such a path held none, those on the drivers of its
cells' inputs, up to three levels back. In a first trial that undid only swaps on the path, the
direction search's worst path fell from +5.7 ps to +1.0 ps with no swapped cell on it: the timer
carries the worst slew of all inputs through a gate, so a slower driver on a side input slows
the path (design review LR12).

.. code-block:: text

   lp: 20290 LVT and SLVT cells off the clock tree are candidates
   lp: start, worst setup 5.74 ps, guard band 15 ps
   lp: round at 300 ps, 55 swapped, 2 undone in 1 passes, worst setup 5.74 ps
   lp: round at 100 ps, 2610 swapped, 213 undone in 3 passes, worst setup 5.76 ps
   lp: round at 45 ps, 1671 swapped, 966 undone in 4 passes, worst setup 5.73 ps
   lp: round at 18 ps, 108 swapped, 2462 undone in 16 passes, worst setup 5.83 ps
   lp: 9395 cells swapped, worst setup 5.83 ps at the end

=============  =======  =======  =======  =======
Function       L to R   SL to L  SL to R  Cells
=============  =======  =======  =======  =======
INV            1,293    240      678      2,211
OAI22          987      46       159      1,192
NAND2          478      107      253      838
NOR2           465      62       253      780
AOI21          294      23       62       379
OAI21          275      30       72       377
BUF            108      54       215      377
FA             249      48       44       341
SDFH           249      45       18       312
AOI22          212      15       40       267
XNOR2          155      25       66       246
XOR2           92       31       73       196
AOI221         135      16       39       190
OAI221         123      16       45       184
OA332          147      8        12       167
HB1            0        31       123      154
AO32           109      5        12       126
AO21           66       8        30       104
37 others      600      118      236      954
In all         6,037    928      2,430    9,395
=============  =======  =======  =======  =======

The cell counts by threshold went from 43,120 RVT, 12,273 LVT and 8,580 SLVT to 51,587, 7,164
and 5,222 (``make check-lp``); the SLVT share fell from 13.41% to 8.16% (``make lp-vt-share``).
``runs/lp-thresholds.png`` maps them: grey RVT, blue LVT and red SLVT where kept, green where
swapped. The SLVT kept lies mostly in the direction search, at the top of the lane area.

Sign-off
--------

The whole sign-off run of ``signoff/cdef_search_lp.toml``, with ``--record``, took 37 minutes on
8 jobs.

.. code-block:: text

   PASS  frozen       26 of 26 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
           note: cells_resized = 9395, with no bound
           note: leakage_power_mw = 1.6024, with no bound
   figures: power_mw=98.677 setup_slack_ns=0.016725 hold_slack_ns=0.007263 cells_placed_changed=0
   SIGNOFF PASS cdef_search_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table kept ports, pins, pin order, outline, logic, clock tree and placement, and
found no change on any of the 19 metal and via layers. Sign-off counts 9,395 cells resized, none
added, removed or moved, and no net rerouted. Its four release faults were tried with
``--only faults`` on a copy of the configuration without the release flag, and each failed its
check.

========================  ==================  ==================
Sign-off                  Kit-update ECO      Recovered
========================  ==================  ==================
Setup func SS / TT / FF   +17.6 / +171.7 /    +16.7 / +152.4 /
                          +234.0 ps           +218.0 ps
Hold func SS / TT / FF    +21.7 / +13.7 /     +21.7 / +13.7 /
                          +7.3 ps             +7.3 ps
Setup shift SS            +4,583.8 ps         +4,583.8 ps
TNS, every mode, corner   0                   0
IR drop VDD / VSS         1.19% / 1.89%       1.19% / 1.89%
Power at TT (workload)    98.89 mW            98.68 mW
Leakage at TT             1.627 mW            1.602 mW
========================  ==================  ==================

The worst setup path at SS is now in the direction search, ``u_dir.s1_step[1]`` to
``u_dir.s2_unit_sum[20]``, at +16.7 ps, where the kit-update database's was in the accumulation at
+17.6 ps. Stage timing read this endpoint at +5.8 ps before and after the recovery; why sign-off
reads it about 1 ps lower after was not traced here; run record Spare 01 traces it. Hold at FF is
unchanged at +7.3 ps, on the same scan path.

Timing by path class
--------------------

Stage timing (``make eco-timing-after`` and ``make lp-timing``, on the updated extraction), worst
slack of each class in ps:

===========================  =================  =================
Path class                   Setup, func SS     Hold, func FF
===========================  =================  =================
Pixel memory read            +119.9 to +66.0    +210.0 to +210.4
Window to lanes              +10.8 to +11.4     +22.7 to +24.5
Direction search             +5.7 to +5.8       +7.4 to +7.4
Lane error and accumulation  +63.8 to +50.6     +25.7 to +26.2
Accumulation                 +10.9 to +11.3     +13.5 to +13.5
Memory write                 +127.2 to +22.7    +21.0 to +21.0
Input ports                  +46.7 to +18.4     +11.1 to +11.1
Output ports                 +109.4 to +26.3    +42.4 to +42.4
===========================  =================  =================

Classes under the guard band keep their slack or gain a little, since RVT inputs load their
drivers less. Shift mode at SS keeps over 4.5 ns of setup slack, and hold in both modes at every
corner is unchanged or better.

Power
-----

``make power-corners`` with each database's own sign-off activity (250,098 pins annotated), in mW;
the memories' figures rest on their typical view at every corner and are estimates.

===========================  ==================  ==================  ==================
Group                        SS                  TT                  FF
===========================  ==================  ==================  ==================
Memories, typical view       37.48 / 37.48       37.48 / 37.48       37.49 / 37.49
Clock network                4.94 / 4.94         6.18 / 6.18         8.19 / 8.19
Registers                    10.26 / 10.19       12.69 / 12.65       16.22 / 16.17
Other logic                  8.08 / 7.71         9.36 / 9.19         12.14 / 11.89
Total with stated memories   94.36 / 93.92       99.31 / 99.10       107.63 / 107.33
Standard-cell leakage        0.561 / 0.404       0.080 / 0.056       0.051 / 0.035
===========================  ==================  ==================  ==================

Each entry is the kit-update database's, then the recovered one's. Standard-cell leakage fell by
27.9% at SS, 30.7% at TT and 30.2% at FF (``make lp-targets``, against the 25% asked at SS). The
leakage that stays lies in the clock tree (0.025 mW at SS), which the job leaves as it is, and in
the SLVT and LVT cells on paths under the guard band.

Own checks
----------

``make lp-checks`` passed: ``check-lp`` (no cell added, removed or moved, NETS, SPECIALNETS,
VIAS and blockage unchanged), ``lp-banned`` (0 xp33 cells), the clock check at every corner and
mode (insertion and skew as the kit-update database's, clock-pin slew at most 54.8 ps), the
threshold share, the scan shift through all eight chains of the recovered netlist, and the reset
check. ``make lp-views`` wrote its views, and ``make check-views`` passed on them.

Not checked
-----------

The swap session timed func mode at SS alone; the other modes and corners were read after the
swaps and not while choosing them. A second or third attempt at the leakage target was not
needed, so a guard band per path class or an order by leakage saved per picosecond was not
tried.
