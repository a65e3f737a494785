Fast 02: first layout of the grade, off the updated kit
=======================================================

The first layout of the grade's netlist (Fast 01) ran the project's flow in its own build folder
(``build/fast``) with the grade's constraints and settings, and was given the updated layer RC
and the banned xp33 cells on the flow's command line (``SET_RC_TCL``, ``RCX_RULES`` and
``DONT_USE_CELLS``). It reached a final database in one pass and met timing on the updated
extraction, but it was not built on the updated kit.

.. code-block:: text

   route1 func SS setup all: worst 11.0 ps, 0 of 21832 ends fail, total 0.0 ps
   route1 func FF hold all: worst -2.8 ps, 1 of 21832 ends fail, total -2.8 ps
   route1 shift FF hold all: worst -2.8 ps, 1 of 21832 ends fail, total -2.8 ps
   placed cells 7725.6 um2, macros 15449.3 um2, utilization of the L-shaped core 55.13%, SLVT 10.8% of 56254 cells

Failures
--------

The final DEF held 17,564 xp33 cells (3,532 LVT, 13,715 RVT, 317 SLVT), though the synthesized
netlist had none. Counting them in each step's database placed them:

========================  ===========
Database                  xp33 cells
========================  ===========
``3_4_place_resized``     0
``3_5_place_dp``          21,021
``4_1_cts``               20,049
``5_1_grt``               17,564
========================  ===========

The repair that follows detailed placement (``flow/placed_repair.tcl``) runs in the detailed
placement step, which reads no dont_use list. Its sizing of every cell for slack and area took
xp33 drives wherever they served. The later steps read the list and swapped some back on their
own paths only.

The flow's steps also read the layer RC from the platform folder itself and take no
``SET_RC_TCL``: the placement log reads ``source $FLOW_HOME/platforms/asap7/setRC.tcl``. The
flow's estimates before extraction therefore used the kit's capacitance, 10% low on M1 to M7.

Fix
---

- The grade runs on a copy of the platform folder (``build/fast/platform``) that links every file
  of the kit's platform except ``setRC.tcl`` and ``rcx_patterns.rules``, which are the updated
  kit's copies, and the flow takes that folder as ``PLATFORM_DIR``.
- The grade's settings (``fast/config.mk``) put ``fast/placed_repair.tcl`` in place of the repair
  hook after detailed placement. It sets the banned cells as dont_use, then runs the project's
  own repair hook.
- The ECO round on the routed database (Fast 03) takes the banned cells too.

After the fix the placement log reads ``source .../build/fast/platform/setRC.tcl``, and the
routed database holds no xp33 cell:

.. code-block:: text

   placed cells 7770.7 um2, macros 15449.3 um2, utilization of the L-shaped core 55.23%, SLVT 11.5% of 56656 cells
   func clk setup: worst 17.1 ps, total 0.0 ps over 20893 ends
   routed func SS setup all: worst 4.8 ps, 0 of 21832 ends fail, total 0.0 ps
   routed func FF hold all: worst 7.5 ps, 0 of 21832 ends fail, total 0.0 ps

The placed figure is the flow's own placed timing at SS (``make fast-placed-timing``), with scan
flops, clock gates, OCV and uncertainty in and ideal clocks. It is 17.1 ps above the period, so
the layout went on to the clock tree and routing without a change. Without xp33 drives the
placed design has 45 um2 more cell area and 0.7% more SLVT, and the routed setup slack is 6 ps
lower than the first run's.

Not checked in this run: the first layout's database was not signed off, and no check other
than the stage timing and the cell count was run on it.
