Counters 01: the first layouts of the derived patch
===================================================

The counters change on the metal-change database, from the patch that ``make counters-derive``
took from the counters copy's synthesis (1,002 cells: 227 flops, one clock gate and 774 logic
cells, the 32 ``axil_rdata`` ports moved and 43 start cells left without load, among them the
ports' output buffers). The stages were those of ``make counters`` as first written: insert, place
at the centre of each cell's pins with every start cell locked, spare clusters, scan, clock,
incremental route and the routed repair round, all on 8 threads.

Congestion at the register pins
-------------------------------

The insert and place stages moved no start cell, kept all 81 clusters whole and took every new
cell within 17 um of one. Detailed routing then stopped with markers left:

.. code-block:: text

   [WARNING DRT-9910] 1306 violations are left after 4 rounds; this call does not close the route.
     72 at ( 249.11 11.56 ) - ( 250.53 12.96 ): more nets than tracks
     70 at ( 250.56 11.52 ) - ( 252.00 12.96 ): more nets than tracks
   477 Lef58EolKeepOut, 293 Short, 219 Lef58SpacingEndOfLine, 148 Cut Spacing

694 of the 1,306 lay in the 20 um square at x 240 to 260 um, y 0 to 20 um, next to the
AXI4-Lite pins, where the counters' read data register, its multiplexer and the 32 gates in
front of ``axil_rdata`` had filled every gap of the register file's logic. The legalization now
keeps two free sites on each side of a new cell (``COUNTERS_LAYOUT_PLACE_PADDING``), and the next
route closed with 0 violations.

Timing of the routed database
-----------------------------

That layout missed timing by far (``make counters-timing``, SS, functional mode):

.. code-block:: text

   counters func SS setup: worst -1079.6 ps, total -80156.6 ps, 367 of 22287 ends fail
   counters func SS class input ports                  setup -575.4
   Startpoint: u_counters.since_last[16]$_SDFF_PP0_
   Endpoint: u_counters.interval_max[26]$_SDFFE_PP0P_

The placed timing on the last database before routing (``make counters-placed-timing``) had
already shown it: -1,416.8 ps, with 373 pins over their slew, load or fan-out limit. Two causes
stood out.

- Synthesis sized the new logic for the wires that it estimated, and the place stage only
  legalizes it. Small cells drove the long nets of the placed counters (a NAND2xp5 with 150 ps,
  an OAI22xp5 with 168 ps).
- Every counter sat in the lower right corner, pulled there by the result stream, the register
  file and the reset register, so the deblocked and source wait counters took their events from
  pins 240 to 360 um away, where the input budgets leave 559 and 429 ps.

Three stages changed. The deblocked and source wait counts are held beside the stream ready
registers while the rest is placed (``eco/counters/anchors.tsv``). A resize stage between the
clock and route stages sizes and buffers the new logic on placement estimates with every start
cell and every clock net held (``eco/counters_resize.tcl``; 683 buffers and 862 cells sized at
first, -1,383.5 ps to -26.8 ps on the estimates). The routed repair round may size the new logic
as well. With these, the routed database read -146.5 ps, all on the interval maximum.

What was not run
----------------

No sign-off run was made on these databases, and neither the clock check nor the scan check ran
on them.
