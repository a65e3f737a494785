Placement 02: scan enable without a tree
=========================================

Trial netlist, as in placement 01. After the flop swap and the stitching, the first complete
placement left ``scan_en`` as one net from the port to every scan flop and clock gate::

   scan_en net scan_en iterms 6139

Both constraint files hold ``scan_en`` by case analysis (0 in func, 1 in shift). Port buffering
leaves out inputs under case analysis, and repair_design does not repair a constant net, so
neither built a tree. The shift mode still switches the net at 100 MHz, and the BUFx2 that the
constraints put at the port cannot drive about 6.5 pF of pins (1.05 fF on each SE) within the
library's slew limit.

The net now gets a tree of its own after global placement: leaf buffers (BUFx4) drive groups
of at most 40 pins taken along 20 um wide strips, middle buffers (BUFx8) drive at most 16
leaves each, and one root buffer (BUFx12f) hangs from the port. The buffers stand at the centre
of their loads and are legalized with the rest.

=============================  ==============  =====================================
Figure                         Before          After
=============================  ==============  =====================================
Pins on the port's net         6139            1 (root buffer)
Buffers                        0               154 leaf, 10 middle, 1 root
Largest fanout in the tree     6139            40
=============================  ==============  =====================================

The floorplan check traces every scan flop's and clock gate's enable back to ``scan_en``
through the tree. Slew on the tree is not measured before the clock tree stage.
