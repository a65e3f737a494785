ECO 02: kit-update ECO signed off
=================================

The ECO of commit df1f177 read the frozen database (``6_final.odb`` sha256 9d78bcee, final DEF
sha256 48c2a4d7, as ``make signoff`` rebuilt it at b955edc) and applied the kit update by script
to copies in ``build/eco/kit``. The cell list holds 90 banned xp33 cells, 30 functions in each of
R, L and SL, read from the kit's Liberty. ``make check-kit`` found 9 layer RC values and 4,010
rule capacitances at exactly 1.10 times the kit's and nothing else changed, and it failed on
copies scaled by 1.2 and with M8 scaled (``make check-kit-faults``).

The whole sign-off run of ``signoff/cdef_search_eco.toml`` on this layout, with ``--record``, took
38 minutes on 8 jobs.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: cells_added=3477 cells_removed=0 cells_resized=25735 cells_moved=4493
   nets_rerouted=37277 setup_slack_ns=0.017645 hold_slack_ns=0.007261 power_mw=98.890
   SIGNOFF PASS cdef_search_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Swaps
-----

Every xp33 instance was swapped in place. Twelve functions have a next drive of the same
function and pins. The other 18 exist only at xp33, and each was rebuilt as the kit's
non-inverting cell of the same function and an INVx1, which keeps the cell's name, with one input
on two pins where that cell has an input more (OAI32 as OA33x2 with B3 on B2). AOI321 became
AOI322xp5 with both C pins on C.

==============================  ======  ========================================  ======
Next drive                      Cells   Rebuilt                                   Cells
==============================  ======  ========================================  ======
OAI22 to OAI22xp5               7,836   OAI32 to OA33x2 and INVx1                 979
INV to INVxp67                  5,056   OAI322 to OA332x1 and INVx1               897
NOR2 to NOR2xp67                2,434   A2O1A1I to OA221x2 and INVx1              250
NAND2 to NAND2xp5               1,733   AOI32 to AO32x1 and INVx1                 231
AOI22 to AOI22xp5               1,695   OAI331 to OA331x1 and INVx1               169
OAI21 to OAI21xp5               1,295   AOI321 to AOI322xp5                       78
AOI21 to AOI21xp5               1,011   OAI33 to OA33x2 and INVx1                 57
NAND3 to NAND3x1                305     AOI33 to AO33x2 and INVx1                 47
NOR3 to NOR3x1                  264     OAI321 to OA331x1 and INVx1               42
O2A1O1I to O2A1O1Ixp5           223     AOI331 to AO331x1 and INVx1               36
AOI31 to AOI31xp67              101     OAI332 to OA332x1 and INVx1               16
OAI31 to OAI31xp67              88      OAI222 to OA222x2 and INVx1               13
                                        AOI311 to AO331x1 and INVx1               9
                                        OAI311 to OA331x1 and INVx1               9
                                        AOI222 to AO222x2 and INVx1               6
                                        AOI332 to AO332x1 and INVx1               3
In all                          22,041  In all                                    2,842
==============================  ======  ========================================  ======

The swapped cells were legalized with the memories, pins, taps and every unchanged cell held,
fill was placed again, and the 39,722 nets whose pins moved or changed shape were routed again
(global routing left 13 tracks on 13 gcell edges over the derated capacity and none short of
tracks, then detailed routing, after which the router's last 9 markers were mended in small
windows). The repair's last round left 169 tracks on 156 gcell edges over the derated capacity,
again none short, and detailed routing closed with no marker.

Cost of the update and the repair
---------------------------------

The stage timing (``make eco-timing-frozen``, ``eco-timing-before``, ``eco-timing-after``) reads
about 6 ps less setup slack at SS than sign-off on the frozen database (+14.0 ps against +20.6
ps), so repair aimed 10 ps over it. The updated RC alone took 4.4 ps from the worst setup path
at SS and nothing from hold. The swaps then cost 117 ps at SS by the repair's own timing
(-116.7 ps, 9.0 ns of TNS), since the inverters add a stage to the rebuilt cells and the larger
inputs load their drivers. Three rounds of repair by sizes, buffers and pin swaps, with the clock
tree's 563 cells locked, took it to +5.7 ps. Hold stayed at +7.4 ps at FF, above the 5 ps margin,
so the hold repair added no delay cell.

Worst setup slack at SS and worst hold slack at FF by path class, in func mode (stage timing):

==============================  ================  ===============  ===============
Class                           Frozen, kit RC    Before, new RC   After the ECO
==============================  ================  ===============  ===============
Pixel memory read (setup)       +136.3 ps         +112.6 ps        +119.9 ps
Window to lanes (setup)         +23.3 ps          +14.1 ps         +10.8 ps
Direction search (setup)        +14.0 ps          +10.2 ps         +5.7 ps
Lane error and accumulation     +61.6 ps          +55.6 ps         +63.8 ps
Accumulation (setup)            +25.7 ps          +22.0 ps         +10.9 ps
Memory write (setup)            +151.7 ps         +127.7 ps        +127.2 ps
Input ports (setup)             +28.1 ps          +24.2 ps         +46.7 ps
Output ports (setup)            +129.0 ps         +117.2 ps        +109.4 ps
Window to lanes (hold, FF)      +27.7 ps          +28.7 ps         +22.7 ps
Direction search (hold, FF)     +7.3 ps           +7.5 ps          +7.4 ps
Memory write (hold, FF)         +14.7 ps          +17.0 ps         +21.0 ps
Input ports (hold, FF)          +9.1 ps           +9.4 ps          +11.1 ps
==============================  ================  ===============  ===============

Worst setup paths at SS before and after (stage timing):

.. code-block:: text

   before   9.6  g_lane[0].u_lane.s7_magnitude[1]$_DFF_P_/QN -> g_lane[0].u_lane.out_err[18]$_DFF_P_/D
           10.2  u_dir.s2_third_sum[2]$_DFF_P_/QN -> u_dir.s3_cost[17]$_DFF_P_/D
           14.1  u_reader.win_pix[30]$_DFF_P_/QN -> g_lane[1].u_lane.s1_magnitude[11][9]$_DFF_P_/D
   after    5.7  u_dir.g_slot[4].stored[3]$_DFF_P_/QN -> u_dir.s2_unit_sum[20]$_DFF_P_/D
            9.9  u_dir.g_slot[5].stored[4]$_DFF_P_/QN -> u_dir.s2_third_sum[21]$_DFF_P_/D
           10.0  g_lane[1].u_lane.s1_magnitude[1][9]$_DFF_P_/QN -> g_lane[1].u_lane.s2_negative_group[0][1]$_DFF_P_/D

The window-to-lane bundle at the inside corner closed by sizing in place, so no further fix was
needed there. The direction search's line sums are now the worst paths.

Clock tree
----------

The tree was not changed. Its figures from the clock check (``make clock-check`` on each
database, clk, func mode; shift mode gives the same):

======  =======================  =======================  =======================
Corner  Frozen, kit RC           Frozen, new RC           ECO
======  =======================  =======================  =======================
SS      337.0 to 372.7 ps,       344.7 to 383.2 ps,       344.0 to 382.1 ps,
        skew 35.7, slew 54.0     skew 38.5, slew 54.8     skew 38.1, slew 54.8
TT      249.9 to 278.7 ps,       255.2 to 286.3 ps,       254.8 to 285.5 ps,
        skew 28.8, slew 46.9     skew 31.1, slew 47.5     skew 30.7, slew 47.5
FF      200.0 to 224.4 ps,       204.1 to 230.5 ps,       203.8 to 229.9 ps,
        skew 24.4, slew 43.5     skew 26.4, slew 44.1     skew 26.1, slew 44.1
======  =======================  =======================  =======================

The mean insertion of clk rose from 345.3 to 353.3 ps at SS, of reg_clk from 344.1 to 347.1 ps.
The 60 ps clock-pin slew limit holds at every corner and mode.

Before and after
----------------

================================  =====================  =====================
Figure                            Frozen (b955edc)       ECO 02
================================  =====================  =====================
Setup, func SS / TT / FF          +20.6 / +155.8 /       +17.6 / +171.7 /
                                  +214.7 ps              +234.0 ps
Hold, func SS / TT / FF           +20.3 / +10.3 /        +21.7 / +13.7 /
                                  +6.8 ps                +7.3 ps
Setup, shift SS / TT / FF         +4,580.6 / +4,719.9 /  +4,583.8 / +4,722.1 /
                                  +4,790.9 ps            +4,792.5 ps
Hold, shift SS / TT / FF          as func                as func
TNS, every mode and corner        0                      0
xp33 instances                    24,883                 0
Cells added, removed              -                      3,477, 0
Cells resized, moved              -                      25,735, 4,493
Changed cells (own check)         -                      29,799 (49.3%)
Changed beyond the swaps          -                      2,152 (3.6%)
Nets routed again (sign-off)      -                      37,277
Standard cells, cell area         60,496, 8,065.4 um2    63,973, 8,510.0 um2
SLVT share                        11.95%                 13.41%
Wire length                       473,732 um             480,590 um
Power (TT workload)               97.2 mW                98.9 mW
IR drop VDD / VSS                 1.18% / 1.86%          1.19% / 1.89%
Clock skew, clk at SS             35.7 ps                38.1 ps
DRC and router markers            0                      0
================================  =====================  =====================

Sign-off's ``cell_changes`` (33,705, 55.7%) counts a cell that was both resized and moved twice,
and ``make check-frozen`` counts cells. The picture of the ECO's layout is
``runs/eco-layout.png``, its drop maps ``runs/eco-ir-drop-vdd.png`` and ``runs/eco-ir-drop-vss.png``.

The ECO's own checks (``make eco-checks``) passed on this database: no banned cell in the DEF or
the netlist, die, rows, memories and pins as frozen, scan shift through all eight chains,
four-state reset, clock tree at every corner and mode, and SLVT 13.41%.

Not checked
-----------

The memories keep their typical-only timing view, so their paths and their share of power and
drop are estimates, as in the frozen design. The fast corner's extraction uses the same updated
rules as the slow one, since the kit has one set. The base sign-off configuration was not run
again on this commit; it is unchanged in what it judges.
