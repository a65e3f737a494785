Route 05: routed on the trial floorplan
=======================================

This is the full back end as committed (clock tree of route 04, global route of route 02),
from the placement of the trial floorplan of route 03 (set a one row above set b) to the GDS,
on the netlist of placement 05. The stages ran on 8 threads. Timing is ``make timing-STAGE``:
one session for each mode and corner, the committed constraints read behind the tree,
placement parasitics after the tree, the saved global routes after global route and extracted
wires after detailed route. The memories have a typical view only, so every figure is an
estimate.

Timing
------

Worst slack in ps. No endpoint fails in any mode, at any corner or stage, so every TNS is 0.
The final database times exactly as the routed one, since fill goes in before the router.

============  =====  =======  ========  ========  ========  =======  =======  =======
Stage         Mode   Clock    Setup SS  Setup FF  Setup TT  Hold SS  Hold FF  Hold TT
============  =====  =======  ========  ========  ========  =======  =======  =======
clock tree    func   clk      +18.9     +198.7    +134.8    +20.2    +6.2     +11.5
clock tree    func   reg_clk  +91.3     +261.0    +204.2    +36.2    +6.1     +15.4
clock tree    shift  clk      +4625.8   +4812.5   +4749.6   +20.2    +6.2     +11.5
clock tree    shift  reg_clk  +4867.5   +4901.9   +4886.9   +36.2    +6.1     +15.4
global route  func   clk      +27.7     +214.6    +153.0    +20.7    +7.2     +12.0
global route  func   reg_clk  +53.0     +239.6    +174.0    +40.3    +11.4    +20.2
global route  shift  clk      +4540.6   +4775.9   +4695.8   +20.7    +7.2     +12.0
global route  shift  reg_clk  +4863.5   +4900.1   +4884.4   +40.3    +11.4    +20.2
routed        func   clk      +32.4     +227.9    +167.9    +19.9    +6.1     +11.0
routed        func   reg_clk  +65.5     +247.0    +182.9    +32.3    +8.4     +17.4
routed        shift  clk      +4530.2   +4770.4   +4688.5   +19.9    +6.1     +11.0
routed        shift  reg_clk  +4864.7   +4900.4   +4884.9   +32.3    +8.4     +17.4
============  =====  =======  ========  ========  ========  =======  =======  =======

Routed, the tightest setup paths at SS end at the lane error sums
(``g_lane[0].u_lane.s7_magnitude[1]`` to ``out_err[19]``, +32.4 ps). The tightest hold ends
at FF are a scan input in the direction search (+6.1 ps), a memory write-data pin fed from
``u_writer.src_pixels`` (+7.1 ps) and, on ``reg_clk``, the register reset input (+8.4 ps).

Clock trees
-----------

From the project's clock check on the final database (nominal delays, extracted wires), and
the port registers from ``make timing-final``:

=======  ======  =============  =======  ===============  ========================
Clock    Corner  Insertion      Skew     Worst tree slew  Port registers from mean
=======  ======  =============  =======  ===============  ========================
clk      SS      335 to 362 ps  27.0 ps  44.3 ps          13.3 ps (45.5 allowed)
clk      TT      250 to 271 ps  21.4 ps  34.6 ps          12.2 ps
clk      FF      202 to 220 ps  18.2 ps  30.4 ps          11.5 ps
reg_clk  SS      339 to 350 ps  10.6 ps  30.7 ps          2.2 ps (90.9 allowed)
reg_clk  TT      253 to 262 ps  8.6 ps   24.0 ps          1.1 ps
reg_clk  FF      204 to 212 ps  8.1 ps   21.2 ps          1.5 ps
=======  ======  =============  =======  ===============  ========================

Every register is on a built tree, none hangs on a clock port, and the twelve memory clock
pins sit 355.7 to 368.2 ps into the ``clk`` tree at SS.

Layout
------

=======================  ======  ===========  =====  ==================================  =================  =========  ===========
Stage                    Cells   Cell area    SLVT   Overflow                            Router violations  Wall time  Peak memory
=======================  ======  ===========  =====  ==================================  =================  =========  ===========
clock tree               57,421  7,865.6 um2  11.2%  -                                   -                  15 s       1.5 GB
global route             59,934  8,010.8 um2  11.7%  29 tracks over derated, 0 over full  -                  17 s       1.5 GB
detailed route and fill  59,934  8,010.8 um2  11.7%  -                                   0                  10 s       1.9 GB
final report and GDS     59,934  8,010.8 um2  11.7%  -                                   0                  20 s       1.2 GB
=======================  ======  ===========  =====  ==================================  =================  =========  ===========

Every row is filled (100.00% of the row area covered by cells, taps, fillers and decaps) and
the 5,558 taps stay. Signals use M2 to M7 only, and the router left no violation. The SLVT
share is 11.68% by the project's Vt check. The final report wrote the netlist, the DEF, the
extracted parasitics and the merged GDS (88 MB). ``make final-def`` writes the same DEF.

Sign-off timing
---------------

Sign-off's timing and clock checks (``--only slack,clocks``, 8 minutes) passed on the final
DEF of this run with its own extraction: setup +37.5 ps at SS, hold +6.0 ps at FF, the port
registers at most 12.9 ps from the mean arrival, a skew of 45.2 ps over all clock pins, and
24.0 ps of clock-pin slew at TT. The stage reports above read 5.1 ps less setup and 0.1 ps
more hold.

ECO stage
---------

No violation was left after routing, so no ECO round belongs to this database. To prove
``make eco-fix``, one round was run with a hold margin of 10 ps on a copy: it added 697 hold
buffers, wired 106 changed nets again and routed with no violation in 15 s (1.9 GB). Hold at
FF went from +6.1 to +12.6 ps on ``clk`` and setup at SS stayed at +32.4 ps. The copy was set
aside.

Not checked
-----------

The KLayout deck of the flow, the rest of sign-off, IR drop from the bump feed (the final
report's drop analysis feeds the grid in its own way and read 5.6%, which says nothing about
the 3% limit), power, and the committed floorplan, which does not route clean (route 03).
