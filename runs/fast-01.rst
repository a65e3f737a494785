Fast 01: the current hand-off at 833 ps, and synthesis for the grade
====================================================================

The 1.2 GHz grade starts from the metal-change database, the current hand-off (final DEF sha256
63a87b07). ``make fast-start-timing`` times its netlist and layout at 833 ps with the grade's
constraints (``constraints/fast/func.sdc``), extracted with the updated kit's rules: setup in func
mode at SS and TT, hold in both modes at FF. It reads the database as it stands and changes
nothing.

Where it stands
---------------

.. code-block:: text

   start func SS setup all: worst -70.2 ps, 2706 of 21832 ends fail, total -99863.6 ps
   start func TT setup all: worst 73.0 ps, 0 of 21832 ends fail, total 0.0 ps
   start func FF hold all: worst 7.4 ps, 0 of 21832 ends fail, total 0.0 ps
   start shift FF hold all: worst 7.4 ps, 0 of 21832 ends fail, total 0.0 ps
   start shift SS setup all: worst 4581.4 ps, 0 of 21832 ends fail, total 0.0 ps

By path class (worst slack in ps, failing ends of all ends in the class):

==============================  ====================  ==============
Class                           Setup, func SS        Hold, func FF
==============================  ====================  ==============
Deblocked input                 -57.5 (144 of 382)    15.8
Source input                    -57.3 (31 of 151)     26.4
Result ready input              -51.3 (130 of 134)    47.7
Register inputs                 103.5                 11.1
Core reset and scan inputs      -51.4 (4 of 19)       26.8
Stream ready outputs            1.4                   102.6
Result outputs                  150.9                 50.1
Register outputs                485.4                 58.6
Scan outputs                    -49.6 (3 of 8)        62.9
Pixel memory read               -10.1 (4 of 220)      210.7
Pixel memory write              -53.5 (10 of 1,300)   21.0
Error memory read               320.3                 199.9
Error memory write              150.2                 29.2
Window registers                -60.8 (156 of 2,272)  11.9
Window to lanes                 -64.4 (616 of 1,036)  24.5
Inside the lanes                -66.0 (616 of 3,586)  10.0
Lanes to accumulation           -26.0 (5 of 108)      26.2
Accumulation                    -64.7 (398 of 1,888)  13.5
Direction search                -70.2 (264 of 4,764)  7.4
Candidate scheduler             -68.6 (318 of 2,772)  15.3
Pixel writer                    -60.0 (179 of 1,112)  15.2
Result stream                   -59.0 (146 of 1,900)  14.2
Register file                   22.5                  11.1
Core to register clock          22.5                  33.4
Register to core clock          -32.5 (127 of 513)    29.7
Clock gate enables              118.8                 176.1
==============================  ====================  ==============

Hold in shift mode at FF reads the same figures as in func mode. The classes overlap (a path
from a window register into a lane counts under window to lanes and under the lanes' own
endpoints), so the failing ends do not add up to 2,706.

Every class that holds core logic fails, by similar amounts, and no class stands out. The worst
path runs in the direction search's stage-2 sums:

.. code-block:: text

   Startpoint: u_dir.g_slot[4].stored[3]$_DFF_P_
   Endpoint: u_dir.s2_unit_sum[20]$_DFF_P_
      2.4  376.1 ^ u_dir.g_slot[4].stored[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
     60.0  436.1 ^ u_dir.g_slot[4].stored[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
     ...     29 cells, every one SLVT
     16.7 1208.6 ^ _094993_/Y (XNOR2xp5_ASAP7_75t_SL)
          1138.4   data required time
           -70.2   slack (VIOLATED)

The netlist was mapped by synthesis for 909 ps, and the layout's repair stopped once paths met
909 ps. At 833 ps every path that repair left near 909 ps fails by close to the 76 ps between the
periods. The path above has no slower cell left to speed up, so the flow alone cannot close the
hand-off's netlist at 833 ps.

Synthesis for the grade
-----------------------

``make fast-synth`` runs the project's synthesis script on the grade's copy of the RTL (the
frozen RTL with the metal change's patches) with the grade's constraints and the updated kit's
cell list, every xp33 cell banned:

.. code-block:: text

   lanes                rtl
   logic_cells          52549
   synth_cells          52641
   flops                10143
   cell_area_um2        6701.2
   lvt_pct              49.9
   rvt_pct              37.9
   slvt_pct             12.3
   slack_ps             1.9

Against the metal change's synthesis at 909 ps (50,430 logic cells, 6,495.4 um2, 10.4% SLVT,
estimate -32.7 ps), mapping for 833 ps takes 2,119 more logic cells and 3.2% more area, and its
layout estimate meets the period. No xp33 cell is in the netlist. ``make fast-equiv`` proves it
equal to the grade's RTL (EQUIVALENT, scan_en held at 0, registers free, the 12 memories compared
at their pins).

Decision
--------

The grade needs no new pipeline stage to start. It is synthesized at 833 ps without xp33 cells
and laid out anew (Fast 02 and Fast 03), and a class that the layout cannot close would go back
to the RTL. None did.
