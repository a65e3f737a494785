ECO 01: first whole run of the kit-update ECO
=============================================

The first ECO read the frozen database (``6_final.odb`` sha256 9d78bcee, final DEF sha256
48c2a4d7, commit b955edc), swapped each of its 24,883 xp33 cells for the next drive of the same
function, and rebuilt the 2,842 cells whose function the kit has only at xp33 from an added cell
and a cell of another drive (OAI32 as OR3x1 into OAI21xp5, OAI322 as OR3x1 into OAI221xp5, and
so on, with AOI321 as AOI322xp5 with both C pins on C). It then legalized the changed cells with
everything else held, routed again the 39,716 nets whose pins had changed, and repaired on the
updated extraction with a setup margin of 10 ps and a hold margin of 5 ps. The whole sign-off run
of the ECO configuration then ran on that layout (uncommitted scripts, 37 minutes on 8 jobs).

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
         fail logic: 3199 changes: g_lane[0].u_lane.out_err[10] (its logic differs from
         _056813__eco_0.Y, _056833__eco_0.Y and 6 more on), ... and 3194 more
   FAIL  record       run runs/signoff.csv has no row for cdef_search_eco
   SIGNOFF FAIL cdef_search_eco (not signed off): 28 passed; failed: frozen, record;
   not applicable: antenna, rebuilt, levels, faults

Every other check passed: setup +20.5 ps at SS and hold +6.8 ps at FF, equivalence to the
synthesized netlist, DRC and routing clean, IR drop 1.89% on the worse rail.

The frozen table keeps the logic, which allows only sizes, buffers, inverter pairs, cloned gates
and swaps of like pins. An added cell in front of a cell of another function is none of these, so
the 3,199 registers whose cones hold one were reported. Listing them under ``except`` by bus name
(210 buses, from a cone trace of the ECO's netlist) passed the logic item, but 22 of the names
matched no change: every one of them lay behind an AOI321 rebuilt as AOI322 with a pin tied, or
behind an OAI331 or OAI332 rebuilt as the kit's non-inverting OA331x1 or OA332x1 and an
inverter. The check takes those two forms as like logic.

The fix rebuilds every function that the kit has only at xp33 in those two forms. The kit has a
non-inverting twin of each (OA33x2 for OAI32 with B3 on B2, OA332x1 for OAI322, OA221x2 for
A2O1A1I with B on two pins, and so on), so the frozen table keeps the logic with no exception.
The inverter adds a stage to those 2,842 cells, which ECO 02 shows in the repair.

========================================  ===================  ===================
Figure                                    Frozen (b955edc)     ECO 01
========================================  ===================  ===================
Setup at SS, func                         +20.6 ps             +20.5 ps
Hold at FF, func                          +6.8 ps              +6.8 ps
Setup at TT and FF, func                  +155.8, +214.7 ps    +157.1, +212.5 ps
Hold at SS and TT, func                   +20.3, +10.3 ps      +20.2, +10.3 ps
xp33 instances                            24,883               0
Cells added, removed, resized, moved      -                    2,764, 0, 25,090, 4,772
Nets routed again (sign-off's count)      -                    35,181
Changed beyond the swaps                  -                    225 cells (0.37%)
Wire length                               473,732 um           477,454 um
Power (TT workload)                       97.2 mW              98.6 mW
IR drop, worse rail                       1.86%                1.89%
========================================  ===================  ===================
