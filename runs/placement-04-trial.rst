Placement 04: floorplan, scan and placement on the trial netlist
=================================================================

Trial netlist, as in placement 01, with the committed constraints. The flow ran to detailed
placement on 6 threads in under a minute (``make place``), followed by ``make check-floorplan``,
``make placed-timing`` and ``make layout-picture``.

Outline
-------

The floorplan script sized the outline from the netlist at the floorplan, every flop counted
at its scan size::

   Outline: 6135 scan flops, cells 6657.6 um2, macros 15449.3 um2
   Outline: die 289.440 x 180.900 um, notch from x 173.664 y 99.630, L-shaped core 40937.4 um2, utilization 54.00%

The core height is 176.58 um against 170.16 um for a two-high column with its halos. With the
outline held at 250.128 x 156.33 um (``FROZEN_OUTLINE``), the floorplan stopped as it should::

   core height 152.01 um is below the two-high memory column with halos (170.16 um), so the floorplan must be redrawn

Placed design
-------------

Slow corner (0.63 V, 100 C), ideal clocks, parasitics estimated from placement, derates from
the constraints.

=================  =================  ================  ===========
Mode and clock     Setup WNS          Setup TNS         Hold WNS
=================  =================  ================  ===========
func, clk          -46.1 ps           -3715.5 ps        17.8 ps
func, reg_clk      158.0 ps           0                 36.5 ps
shift, clk         4860.4 ps          0                 24.4 ps
shift, reg_clk     4859.3 ps          0                 36.7 ps
=================  =================  ================  ===========

Cell area grew from 6657.6 um2 at the floorplan to 7050.6 um2 after timing-driven placement
and repair, which puts the L-shaped core at 54.96%. SLVT cells are 24.7% of 58,881. A trial
global route overflows 4 tracks in 4 of 964,314 gcells. The misses are trial arithmetic
(``shadow1`` into the ``weighted`` registers of the lanes) and are not reported to the RTL
owners.

The pictures of this run showed the logic in the lane area beside C5 and in the bottom arm,
sparse channels and an empty notch. Those of placement 05 have replaced them.

Checks
------

``make check-floorplan`` passed on this placement::

   ok   starting utilization 54.02% of 40922 um2
   ok   five memory columns of 170.16 um in a core of 176.58 um, unturned, pins facing the channels and the lanes
   ok   notch clear on every layer, pins on their sides, signals on M1 to M7
   ok   8 scan chains of 767 767 767 767 767 767 767 766 flops

It was seen to fail on a copy of the placed DEF with C3's upper memory turned, a pin moved to
the top edge and a tie cell moved into the notch (4 failures, exit 1), and on a copy of the
settings with signals allowed up to M9 and seven chains (3 failures, exit 1)::

   FAIL macro u_dbk_a0.u_mem is turned (R90)
   FAIL column 3 is MY, its pins do not face its channel
   FAIL instance u_dbk_a0.u_mem_13 lies in the notch
   FAIL port dbk_data[0] at 100.00 181.13 um is off its side or layer
   FAIL signals may route up to M9, not M7
   FAIL chain 6 runs through clk, not reg_clk latch clk
   FAIL 5369 of 6135 scan flops are on the chains

Not checked: the signal-wire part of the check (layers and the notch) has no wires to read
before routing. The clock tree, hold repair and routing were not run.
