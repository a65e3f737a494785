Synthesis: first runs of the whole RTL
======================================

The netlist is built by ``make synth`` from the RTL files of ``design.json`` at the slow corner
(SS, 0.63 V, 100 C), with LVT, RVT and SLVT cells and the two memory views, against
``constraints/func.sdc``. Registers are LVT and keep their RTL names and polarity. The figures
below come from ``build/synth/counts.txt`` of each run. Logic cells are counted as sign-off
counts them: the memories aside, and without buffers and ties. The slack is the synthesis
estimate of the layout (wires by a rough placement, port buffers, no clock tree depth at the
ports, since the port budgets count from the mean clock arrival). It is not a timing of a placed
design. The memory views are typical-only, so every figure that rests on them is an estimate.

Effort
------

The first synthesis of the whole RTL at high effort missed the core clock by 104 ps, on 50,962
cells of which 10,142 were registers. The three latest paths ran from the window registers into
the lanes and the direction search, and inside a lane from stage 2 to the weighted sum of stage 3.
The worst ended at ``g_lane[1].u_lane.s1_magnitude[6][9]``, launched by ``u_reader.win_pair[1]``.
Barring the full adder cell FAx1 made it worse. Max effort builds the design at high and medium
effort too and keeps the best, and here its own build rated 21.8% better than the high-effort one.
It met the clock with fewer cells, so the synthesis script now runs at max effort.

===========================  ===========  ===============  =========  ==========  ========
Setting (LANES = 6)          Logic cells  Cell area (um2)  SLVT (%)   Slack (ps)  Run time
===========================  ===========  ===============  =========  ==========  ========
High effort                  50,860       6,517.2          7.8        -104.3      23 s
High effort, FAx1 barred     55,423       6,822.3          5.9        -138.7      25 s
Max effort                   50,574       6,506.0          11.8       +3.5        57 s
===========================  ===========  ===============  =========  ==========  ========

LANES
-----

``make synth-sweep`` synthesizes every value that the architecture accepts, one run at a time
on four threads (six minutes for all five).

=====  ===========  ======  ===============  ========  ==========
LANES  Logic cells  Flops   Cell area (um2)  SLVT (%)  Slack (ps)
=====  ===========  ======  ===============  ========  ==========
4      42,393       9,124   5,558.1          8.9       +0.1
5      45,855       9,658   5,995.0          12.4      0.0
6      50,574       10,142  6,506.0          11.8      +3.5
7      54,704       10,630  6,971.8          9.2       -89.5
8      58,751       11,110  7,424.8          13.1      +3.4
=====  ===========  ======  ===============  ========  ==========

A lane adds about 4,100 logic cells on average (3,500 to 4,700 between neighbouring values) and about
490 flops. LANES = 6 comes nearest 50,000
logic cells (574 over) and is the value that the RTL already sets. The memory area is
15,135.4 um2 at every value. At LANES = 7 max effort's own build rated worse than the high-effort
build that it kept, which missed the clock by 89.5 ps in the lanes, from
``g_lane[0].u_lane.s1_magnitude[10][9]`` to ``g_lane[0].u_lane.s2_negative_group[2][4]``.

Latest paths at LANES = 6
-------------------------

No path misses 909 ps by the estimate, but the latest ones have under 5 ps left, all in the
filter lanes and in the bundle from the window registers into them.

====================================  ========================================  ==========
Start                                 End                                       Slack (ps)
====================================  ========================================  ==========
``g_lane[3].u_lane.s2_negative[7]``   ``g_lane[3].u_lane.s3_sum[10]``           3.5
``g_lane[1].u_lane.s1_sec_shift[1]``  ``g_lane[1].u_lane.s2_sec_constrained``   4.1
``g_lane[2].u_lane.s1_sec_shift[1]``  ``g_lane[2].u_lane.s2_sec_constrained``   4.5
``u_reader.win_pair[2]``              ``g_lane[3].u_lane.s1_magnitude[11][9]``  4.6
``axil_araddr[3]``                    ``u_regs.axil_rdata[9]``                  13.5
====================================  ========================================  ==========

The stage 3 path runs through seventeen cells, most of them full adders and XOR gates. ``s1_sec_shift`` drives 32
pins and ``win_pair`` the tap selection of every lane, so both lean on buffering in layout.
Under ideal clocks with wires by fan-out alone, before any buffering, the worst slack reads
-204.6 ps (``build/synth/paths.txt``). The placed and routed figures decide.

Equivalence
-----------

``make equiv`` proved the LANES = 6 netlist equal to the RTL in about 30 s, with registers
matched freely rather than one to one and ``scan_en`` held at 0. Glitches on clocks and resets
are not looked for, because the design has two clocks. The twelve memories are compared at their
pins. ``scan_out`` is taken off both designs, so that the
same job serves the stitched netlists of the layout flow. A copy of the netlist with one NAND2
replaced by a NOR2 failed the check (exit 2, no relation found, with that gate named as the
suspect), and make stopped.

The reference names unknown values at ``tap_pixel`` and ``tap_avail`` 4 to 7 of every lane and at
an index and a constant in the top. The job requires the netlist to agree whatever they hold.

Constraints
-----------

OpenSTA read both SDC files on the netlist. In both modes each of the 461 port bits other than
the clocks has exactly one clock (343 inputs and 118 outputs). ``check_setup`` is clean in the
functional mode. In the shift mode 5,795 endpoints behind the clock gates show as unconstrained,
because OpenSTA passes no edge through a clock gate whose test enable is held at 1. Sign-off
times them.

Not checked
-----------

Hold is not timed at synthesis, and the netlists of LANES other than 6 were not put through the
equivalence check. Synthesis warns that the four instantiated ICGx1 clock gates are barred cells,
which is expected, since clock gate cells are barred from inference only.
