CDEF Strength Search Engine Integration
=======================================

``cdef_search`` is a flat hard block on ASAP7 that scores CDEF strength pairs for each 64x64
superblock of the AV1 encoder. It takes deblocked and source pixels on two 128-bit streams,
returns squared errors on a 64-bit result stream and is configured over AXI4-Lite. Its outline
is a rectangle with the upper-right corner cut away for the loop-restoration search block. The
RTL and the outline are frozen at commit 96d9199. Four signed-off databases share that RTL: the
frozen design (run record Sign-off 03, commit b955edc), its kit-update ECO (run record ECO 02),
the leakage recovery on the ECO (run record LP 01) and the spare cells on the recovered database
(run record Spare 01). A fifth, the metal-change database (run record Metal 01), adds header bit
45 of the result stream to the spare-cell database by metal alone, from a patch of that RTL
(Metal change section). It is the current hand-off. It has the kit update's cell list and
extraction rules, the recovered database's leakage and timing, and 79 whole clusters of spare
cells for later metal-only changes, with views written by ``make metal-views``. The 1.2 GHz
grade (run record Fast 03) is the same engine laid out anew at 833 ps on the updated kit, with
the same outline and pins (1.2 GHz grade section). The compact derivative (run record
Compact 03) is the same engine at 1.1 GHz in a plain rectangular outline with a pin plan of its
own (Compact derivative section).
The ports and registers are specified in the CDEF Strength Search Engine Interface, and the
design in the CDEF Strength Search Engine Specification.

Each figure below names the run that measured it. Where no run record holds a figure, the text
says so.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period, func mode
     - Period, shift mode
     - Loads
   * - ``clk``
     - 909 ps
     - 10 ns
     - The core, the twelve memories and the four clock gates
   * - ``reg_clk``
     - 1818 ps
     - 10 ns
     - The register file

Both clocks must come from one source. ``reg_clk`` is divided outside the block, and its rising
edges must coincide with every other rising edge of ``clk``. The SoC must deliver these
coincident edges at the two ports within 20 ps of each other. The constraints add the 20 ps to
the uncertainty between the clocks, which gives 50 ps for setup and 28 ps for hold, against
30 ps and 8 ps within each clock. Signals cross between the clocks without synchronizers and are
timed as single-cycle paths of ``clk``. The block has no other clock and generates none.

The block builds a tree for each clock from its port with BUFx12 buffers, and pads the root of
the ``reg_clk`` tree so that the register file meets the core flops on the crossing paths
(run record Route 01). The mean insertion delay at the registers, for balancing in the SoC, is
given below from the clock check of each database (run record ECO 02). Func and shift mode give
the same figures.

=========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Clock      Frozen                        ECO                           Recovered
---------  ----------------------------  ----------------------------  ----------------------------
\          SS        TT        FF        SS        TT        FF        SS        TT        FF
=========  ========  ========  ========  ========  ========  ========  ========  ========  ========
clk        345.3 ps  256.5 ps  205.8 ps  353.3 ps  262.1 ps  210.1 ps  353.3 ps  262.1 ps  210.1 ps
reg_clk    344.1 ps  256.8 ps  206.9 ps  347.1 ps  258.9 ps  208.6 ps  347.1 ps  258.9 ps  208.6 ps
=========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The frozen figures are taken with the kit's RC as installed, the ECO's and the recovered
database's with the updated RC (``make lp-checks`` for the recovered one). The leakage recovery
changes no clock tree cell, and each of its 312 swapped registers has 0.014 to 0.028 fF less on
its clock pin, so its figures equal the ECO's to 0.1 ps. The spare flops' clock pins are tied
low, so the spare-cell database's figures equal the recovered database's (``make spare-checks``,
run record Spare 01). The metal-change database's figures equal them too, since its one new
clock sink arrives within 1.1 ps of the 36 registers on its leaf at every corner
(``make metal-checks``, run record Metal 01). The memories' clock pins arrive up to
391 ps at SS in both.


Resets
------

Both resets are active low and synchronous, because the ASAP7 scan flops have no asynchronous
reset. The SoC must therefore assert and release each reset in step with its clock, within the
port budget given below. Each reset is registered at its pin in its own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 32 32

   * - Reset
     - Clock
     - Minimum low
     - Alone, it clears
     - Alone, it keeps
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` edges
     - Both buffer sets, the superblock in progress and its result, the shadow set (to reset
       values), busy, ERROR and COUNT, and it sets wait_commit
     - The register file, with enable, commit and the pending set
   * - ``reg_rst_n``
     - ``reg_clk``
     - 3 ``reg_clk`` edges
     - Enable, commit and the pending set (to reset values), and any AXI4-Lite transfer in
       progress, which gets no response
     - The core, with its shadow set, status and buffers. It finishes its current superblock
       and result and starts no other.

The first edge that samples ``rst_n`` low clears the stream ready and valid registers
(``dbk_ready``, ``src_ready``, ``res_valid``), and the second clears every other core register,
including those behind the clock gates. The other two edges are margin. The first edge that
samples ``reg_rst_n`` low clears the AXI4-Lite ready and valid registers, the second the register
file, and the third is margin. A handshake on the edge that first samples a reset low is not
accepted. The ready and valid outputs may rise at the first edge that samples the reset high, so
the first transfer can take place at the next edge.

The resets need no order. Either may be applied alone, and both together return the block to
its power-up state, with enable at 0 and wait_commit at 1. The four-state reset check found no
unknown control output after either reset alone or both (run record Sign-off 02, commit
06746ae). After a core reset each pixel stream drops pixel beats until its next descriptor beat,
and a result cut by the reset is not completed. The next result starts with ``res_first``, and
the receiver must discard an unfinished result when it arrives.


Port budgets
------------

Port delays count from the mean arrival of the port's clock at the block's registers. The
constraints and the sign-off limits drive every input with BUFx2_ASAP7_75t_R and load every output
with 10 fF, and they take 0 as the minimum external delay on every port. An input must therefore
stay stable until the mean clock arrival at the registers, and an output may change from that
arrival on.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Ports (func mode)
     - Clock
     - Outside the block
     - Inside the block
   * - ``dbk_valid``, ``dbk_data``, ``dbk_last`` in, ``dbk_ready`` out
     - ``clk``
     - 320 ps
     - 559 ps
   * - ``src_valid``, ``src_data``, ``src_last`` in, ``src_ready`` out
     - ``clk``
     - 450 ps
     - 429 ps
   * - ``res_ready`` in, ``res_valid``, ``res_data``, ``res_first``, ``res_last`` out
     - ``clk``
     - 410 ps
     - 469 ps
   * - ``rst_n`` in
     - ``clk``
     - 450 ps
     - 429 ps
   * - ``axil_*`` in and out, ``reg_rst_n`` in
     - ``reg_clk``
     - 900 ps
     - 888 ps

The budget inside the block is the period less the external delay and the 30-ps setup
uncertainty. In shift mode every port has 4000 ps outside, on ``reg_clk`` for ``axil_*`` and
``reg_rst_n`` and on ``clk`` for the others, which leaves 5970 ps inside. ``scan_en``,
``scan_in`` and ``scan_out`` have that budget alone, since the func mode holds them off. The
error clear databases time ``scan_en`` in shift mode to every scan flop and clock gate test
enable. The databases before them hold it at 1 there, so their scan enable is not timed. Every output comes from a register, and no input
reaches an output without one.

The SDC views (Views section) give the same budgets as figures against the clock ports, one file
for each mode and corner, so that they read in a timer session with nothing but the views. Each
adds the clock arrival at one register, the one nearest the mean arrival at every corner: its
late arrival in setup checks and its early arrival in hold checks. An input's maximum delay is
therefore the outside budget plus the late arrival, and its minimum delay the early arrival. An
output's maximum delay is the outside budget less the late arrival, and its minimum delay the
negative early arrival. The arrivals below are those of func mode, in ps. Shift mode has other
reference registers of ``clk``, whose arrivals differ from these by at most 1.0 ps in the frozen
design, 0.9 ps in the ECO's and 1.0 ps in the recovered database's.

=======  ===========  ========  ========  ========  ========  ========  ========
Corner   Clock        Frozen              ECO                 Recovered
-------  -----------  ------------------  ------------------  ------------------
\        \            early     late      early     late      early     late
=======  ===========  ========  ========  ========  ========  ========  ========
SS       ``clk``      317.86    361.75    325.53    370.02    324.67    370.88
SS       ``reg_clk``  318.06    361.43    320.83    364.50    320.82    364.49
TT       ``clk``      236.51    268.89    241.20    275.37    241.20    275.36
TT       ``reg_clk``  237.67    269.72    239.66    271.91    239.66    271.91
FF       ``clk``      189.70    216.25    193.88    220.65    193.87    220.64
FF       ``reg_clk``  192.07    217.34    193.70    219.03    193.70    219.03
=======  ===========  ========  ========  ========  ========  ========  ========

For example, the deblocked stream's inputs of the ECO's views at SS have a maximum delay of
320 + 370.02 = 690.02 ps against ``clk`` at its port, and ``dbk_ready`` a maximum output delay of
320 - 370.02 = -50.02 ps. The figures were written by ``make views``, ``make eco-views`` and
``make lp-views`` from the final DEFs 48c2a4d7, c0bf071e and 2c083b1f (release 1.1 gives all
three checksums). The recovered database has another reference register of ``clk`` at SS. The
spare-cell database's views (``make spare-views``, final DEF 536744e7) give the recovered
database's arrivals within 0.04 ps in both modes, with another reference register of
``reg_clk`` at SS, ``u_regs.err_clear[0]``, at 320.85 and 364.53 ps.

At sign-off the port registers of ``clk`` lay within 24.4 ps of the mean arrival at SS, against
45.5 ps allowed (run record Sign-off 01). The worst slack over both modes and all three corners
was +20.6 ps for setup at SS and +6.8 ps for hold at FF (run record Sign-off 03, commit b955edc),
and +17.6 ps and +7.3 ps after the kit-update ECO (run record ECO 02, commit df1f177).


Pin map
-------

The die is 293.328 x 183.330 um (53,776 um2), and the notch runs from x = 175.986 um and
y = 100.710 um to the upper-right corner. The outline was frozen at commit 96d9199, and
``make check-floorplan`` measured it at commit b955edc (Status section of the README). Every pin
lies on the die edge. The pins of each group are evenly spaced along their part of the edge from
the lower coordinate, in dictionary order of their names unless the table gives another order.
The coordinates are in the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 18 26 42 8 6

   * - Edge
     - Part
     - Ports
     - Pins
     - Layer
   * - Left
     - Upper half
     - Deblocked stream, ``dbk_*``
     - 131
     - M4
   * - Left
     - Lower half
     - Source stream, ``src_*``
     - 131
     - M4
   * - Bottom
     - Under the lanes, right of the memory columns
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``, in this order from the left
     - 4
     - M5
   * - Bottom
     - Right part, under the bottom arm
     - Result stream ``res_*`` (68), then AXI4-Lite ``axil_*`` (112)
     - 180
     - M5
   * - Right
     - Below the notch
     - ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` in turn for n = 0 to 7
     - 17
     - M4

The top edge and the two edges of the notch carry no pins. The supply pins ``VDD`` and ``VSS`` are
the M9 straps of the power grid.


Notch and the area over the block
---------------------------------

The notch holds no rows, cells, pins or wires of the block on any layer, and the
loop-restoration search block and the SoC may use every layer there. Over the L-shaped rest of
the block, M1 to M7 carry the block's signals and M8 and M9 carry only its power grid. The SoC
must not route over that part on any layer up to M9.

The grid has M8 and M9 straps 2.0 um wide every 10 um over the whole core, M9 3.0 um wide over
the memory columns, and M7 every 5 um over the columns (run record Placement 05). The M9 straps
run vertically, and the SoC's bumps feed them.

The drop figures assume the SoC's bump grid on a 50 um pitch for each rail, with ``VDD`` bumps at
x and y = 25 + 50k um and ``VSS`` bumps half a pitch away, at 50 + 50k um. Each bump covers a
16 um pad and feeds every strap of its rail under the pad. Bumps over the notch find no strap.
The committed feed points are 38 on ``VDD`` and 22 on ``VSS`` (``make bumps``, commit b20d300).

Sign-off's static analysis at TT (0.7 V) with these feed points gave the block's share of the
drop as follows, both worst at the error memory ``u_err_0`` (run record Sign-off 01, commit
96d9199, and the same in Sign-off 03 at b955edc). The share runs from the feed points on M9 to the
cells. The package, the bumps and the SoC's grid above M9 add their own drop, which was not
analysed.

=====  =======  ==============  =====
Rail   Drop     Of the supply   Limit
=====  =======  ==============  =====
VDD    8.2 mV   1.18%           3%
VSS    13.0 mV  1.86%           3%
=====  =======  ==============  =====


Power
-----

Power is measured on the sustained workload run of the testbench (``test=workload``), with the
activity that each database's sign-off run takes from it, at all three corners, by
``make power-corners``. Each corner is extracted from the final database with its extraction
rules (the kit's as installed for the frozen design, the updated ones for the ECO's). The groups
are the timer's: memories, the clock network (tree buffers and clock gates), registers, and the
other logic. The memories have a typical-only view, which serves every corner, so their figures
at SS and FF are estimates. Sign-off's power figure adds to each memory its stated power (3.0 mW
for each 256x128 and 1.8 mW for each 256x64, 33.6 mW in all), and the total below does the same.

.. list-table:: Power in mW, workload at 1.1 GHz
   :header-rows: 1
   :widths: 19 9 9 9 9 9 9 9 9 9

   * - Group
     - Frozen SS
     - Frozen TT
     - Frozen FF
     - ECO SS
     - ECO TT
     - ECO FF
     - Recovered SS
     - Recovered TT
     - Recovered FF
   * - Memories, typical view
     - 37.45
     - 37.45
     - 37.45
     - 37.48
     - 37.48
     - 37.49
     - 37.48
     - 37.48
     - 37.49
   * - Memories, stated
     - 33.60
     - 33.60
     - 33.60
     - 33.60
     - 33.60
     - 33.60
     - 33.60
     - 33.60
     - 33.60
   * - Clock network
     - 4.85
     - 6.07
     - 8.06
     - 4.94
     - 6.18
     - 8.19
     - 4.94
     - 6.18
     - 8.19
   * - Registers
     - 10.11
     - 12.50
     - 15.98
     - 10.26
     - 12.69
     - 16.22
     - 10.19
     - 12.65
     - 16.17
   * - Other logic
     - 6.83
     - 8.00
     - 10.36
     - 8.08
     - 9.36
     - 12.14
     - 7.71
     - 9.19
     - 11.89
   * - Total
     - 92.83
     - 97.62
     - 105.44
     - 94.36
     - 99.31
     - 107.63
     - 93.92
     - 99.10
     - 107.33
   * - Internal, switching, leakage
     - 48.74, 8.49, 2.00
     - 51.63, 10.79, 1.61
     - 56.54, 13.72, 1.59
     - 49.24, 9.41, 2.11
     - 52.12, 11.97, 1.63
     - 57.21, 15.23, 1.60
     - 48.98, 9.39, 1.95
     - 51.97, 11.93, 1.60
     - 56.98, 15.17, 1.58
   * - Standard-cell leakage
     - 0.45
     - 0.064
     - 0.041
     - 0.56
     - 0.080
     - 0.051
     - 0.404
     - 0.056
     - 0.035

The internal, switching and leakage parts exclude the stated memory power. At TT the totals lie
0.39% (frozen), 0.43% (ECO) and 0.43% (recovered) above sign-off's power figures of 97.24, 98.89
and 98.68 mW, with parasitics from the project's own extraction. The frozen and ECO figures come
from ``make power-corners`` on the activity of the sign-off runs of release 1.0.1 (run record
Release 1.0.1), and the recovered database's from its sign-off run (run record LP 01). The leakage at SS,
at 100 C, is about seven times that at TT.

The spare-cell database's figures equal the recovered database's to 0.01 mW in every group at
every corner, with 93.92, 99.10 and 107.33 mW in all at SS, TT and FF. Its 972 idle RVT cells
raise the standard-cell leakage at SS from 0.4044 to 0.4056 mW, and by under 0.0002 mW at TT and
FF (``make power-corners`` on the activity of its sign-off run, run record Spare 01, 0.43% above
sign-off's 98.68 mW at TT).

The metal-change database's totals are 93.92, 99.10 and 107.33 mW at SS, TT and FF, within 3 uW
of the spare-cell database's, with the same standard-cell leakage (``make power-corners`` on the
activity of its sign-off run, run record Metal 01).

Scan
----

The block is full scan with eight chains, from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` is
1 while the chains shift and 0 in func mode. It is also the test enable of the four clock
gates, which are open during shift. Both clocks shift at 100 MHz, and the 20 ps rule of the clock
ports applies in shift mode too.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Chains
     - Contents
   * - 0 to 6
     - Core flops on ``clk``
   * - 7
     - The register file's flops on ``reg_clk`` first, then core flops on ``clk`` behind the
       lockup latch ``scan_lockup_latch``, which is clocked by ``reg_clk`` and keeps the shift
       hold-safe across the two trees

Six chains hold 1,268 flops and two hold 1,267. The shift simulation passed a pattern through all
eight chains with no bit wrong (run record Sign-off 02, commit 06746ae, and ``make scan-shift`` at
b955edc as the Status section of the README records). In the RTL the scan inputs are unconnected
and the scan outputs are tied to 0, and only the netlist view carries the chains. No test
patterns beyond the shift pattern were generated.


Spare cells
-----------

The spare-cell database carries 81 clusters of 12 cells for metal-only changes, added by
``make spare`` to the recovered database with no other cell moved, resized or removed (run record
Spare 01). A change made after the base layers can then take its gates and flops from a cluster
near the logic that it mends and keep every base layer. Every spare cell is named
``spare_<cluster>_<role>`` and its cluster's tie nets ``spare_<cluster>_hi`` and
``spare_<cluster>_lo``, so a query for ``spare_*`` finds them all, and ``spare_<cluster>_*``
finds one cluster.

The mix follows the control logic, which a late fix is most likely to touch. In the synthesized
netlist, the fan-in of the register file's, candidate scheduler's, result stream's and pixel
writer's 3,341 registers holds 7,218 combinational cells (``scripts/spare_mix.py``). Their most
used functions are OAI22 (40.0%), INV (19.9%), OAI32 (6.2%), AOI22 (5.3%), NOR2 (4.7%) and NAND2
(3.9%), mostly the select logic of registers with enables. XNOR2 (21 cells) is used a little more
than XOR2 (17), and BUF (19) is rare because repair adds the buffers later. A cluster therefore
holds these cells:

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Role
     - Cell
     - Count
     - Inputs tied to
   * - ``oai22_a``, ``oai22_b``
     - OAI22x1_ASAP7_75t_R
     - 2
     - ``spare_<n>_hi``
   * - ``inv_a``, ``inv_b``
     - INVx1_ASAP7_75t_R
     - 2
     - ``spare_<n>_lo``
   * - ``aoi22``
     - AOI22x1_ASAP7_75t_R
     - 1
     - ``spare_<n>_hi``
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 1
     - ``spare_<n>_hi``
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 1
     - ``spare_<n>_lo``
   * - ``xnor2``
     - XNOR2x1_ASAP7_75t_R
     - 1
     - ``spare_<n>_lo``
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 1
     - ``spare_<n>_lo``
   * - ``sdfh``
     - SDFHx1_ASAP7_75t_R, the design's scan flop
     - 1
     - ``spare_<n>_lo`` (CLK, D, SE and SI)
   * - ``tiehi``, ``tielo``
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 2
     - Drive ``spare_<n>_hi`` and ``spare_<n>_lo``

Every cell is x1 or larger, since the xp33 cells are banned by the kit update, and the buffer's
smallest drive is x2. ``eco/spare_mix.tsv`` holds the mix and the ties, and the script and the
own checks read it from there.

The spare cells are RVT. A metal-only change cannot alter a cell's threshold, so it is chosen
now. Spare cells leak for the life of the part whether or not a change ever uses them, and RVT
leaks least of the three flavors. RVT is also what the recovered database uses for 81% of its
cells, so a gate taken from a cluster is as fast as the logic around it.

Each cluster's TIEHI cell drives the 14 inputs of the OAI22, AOI22 and NAND2 cells, and its TIELO
cell drives the 11 inputs of the others, the flop's among them. No spare input floats and none
is tied to a rail directly, and every spare output is left unconnected. The spare flop's clock is
tied low, along with its scan input and scan enable, and it stays outside the scan chains. It
therefore draws no clock power, adds no load to the clock tree and leaves the chains and their
test program as they are. A change that uses the flop connects its clock to the nearest leaf net
of its clock tree, and stitches it into a chain, or leaves it out and records that, by metal.

The clusters stand on a lattice turned by 45 degrees whose points lie 16 um apart in x and y
with alternate points left out, so that every place in the core is within 16 um, Manhattan, of a
point. A point gets a cluster where a standard cell lies nearest to it, and the cluster's cells
settle in the fill's free sites nearest the point, widest first, away from wires on M1 and M2 of
nets that also use M4 and up. Every standard cell, taps and fill aside, lies within 20 um,
Manhattan, of the centre of a complete cluster (``make check-spare``: worst 18.25 um), so a
change stays a short net at 1.1 GHz. The narrow channels between the memories get their own
column of clusters. The clusters on the right edge of the lower arm serve the candidate
scheduler's and the register file's registers that are placed there, with their select logic and
repair buffers, since no pins lie on that edge. No region
gets extra clusters, since the control logic is spread over the core with the rest.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters
     - 81
   * - Spare cells
     - 972, 1.52% of the recovered database's 63,973 standard cells
   * - Area of the spare cells
     - 113.37 um2, 0.45% of the 25,384 um2 of rows
   * - Fill that gave way, and fill placed again around the clusters
     - 1,056 and 1,374 cells

``doc/spare_clusters.tsv``, written by ``eco/spare.tcl`` through ``make spare-places``, gives
each cluster's centre in um, and ``runs/spare-cells.png`` shows the clusters over the layout.

A metal-only change finds a spare cell by its cluster. It picks the cluster whose centre in
``doc/spare_clusters.tsv`` lies nearest the logic to be mended and takes the cell of the role
that it needs, such as ``spare_31_nand2``. For each input that the change uses it cuts the cell's
branch of ``spare_31_hi`` or ``spare_31_lo`` and connects the input to its new driver; inputs
that the function does not use stay on their tie. The output is then routed to its loads. The
cells stay where they are, and the routing may use any metal layer, since only the base layers
are kept. The sign-off configuration of such a change compares with this database, with the
cells that it uses named in its frozen table's exceptions.

The clusters were placed and routed so that the recovered database keeps its timing and its
upper layers. Their tie nets are routed on M2 and M3 in a session where every other wire is held
as fixed shapes, and nets that keep to M1 to M3 within 2 um of a cluster may move on M2 and M3 to
make way (23 did). M4 to M9 and V3 to V9 are unchanged against the recovered DEF (sign-off's
frozen table, run record Spare 01).


Metal change
------------

The metal-change database adds header bit 45 of the result stream, which marks the superblock at
which the core copied the pending register set (CDEF Strength Search Engine Interface, sections
Result stream and Configuration commit). It is the spare-cell database with five spare cells
connected by metal, and its base layers are those of the spare-cell database.

The RTL change is a patch, ``eco/metal/rtl.patch``, that ``make metal-sources`` applies to a copy
of the frozen RTL in ``build/metal/src``. The candidate scheduler gets one register,
``sb_copied``, that is loaded together with the superblock descriptor ``sb_desc`` when the
scheduler takes a buffer set, with the copy condition (frame start in the descriptor while
commit is 1). The summary header's bit 45 is that register. The result stream needs no change,
since its header register copies all 64 bits of the summary header. Synthesis of the patched copy
with the frozen design's script and settings (``make metal-synth``) gives the same registers as
the frozen netlist plus ``u_sched.sb_copied``. The result stream's ``header[45]`` register and its
path to the output were kept by the frozen synthesis, loading a constant 0, so only the next state
of ``header[45]`` changes.

The change is made by ``make metal`` from the table ``eco/metal/change.tsv``, which gives each new
cell's function, the spare kind that carries it and the nets of its pins. The script takes each
cell from the complete cluster whose centre lies nearest the drivers of its inputs, connects the
flop's clock to the nearest leaf of the core clock that no clock gate drives, as for the
descriptor register, and stitches the flop into the scan chain link whose detour through it is
shortest. Every net whose pins changed is routed again in full on M2 to M4, with every other
wire held as fixed shapes, and spliced into the DEF. No cell is added, moved, resized or removed,
and the fill is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Cell
     - Spare
     - Function
   * - ``copied``
     - ``spare_34_sdfh``
     - The ``sb_copied`` register, clocked from ``clknet_leaf_45_clk``
   * - ``load_n``
     - ``spare_34_inv_a``
     - Inverse of the descriptor load enable
   * - ``copied_next``
     - ``spare_34_oai22_a``
     - Next state of ``sb_copied``: the copy condition when the descriptor loads, else its value
   * - ``header_hold``
     - ``spare_11_inv_a``
     - Inverse of the frozen next state of ``header[45]`` (header load enable low and bit set)
   * - ``header_next``
     - ``spare_11_oai22_a``
     - Next state of ``header[45]``: ``sb_copied`` when the header loads, else its value

The new flop joins scan chain 5 between ``u_sched.luma_totals[67]`` and
``u_sched.luma_totals[99]``, which share its clock leaf. SDFHx1 has only an inverted output, so
chain 5 becomes 1,269 flops long and inverting, where it was 1,268 and non-inverting. The other
seven chains keep their flops and order. A test program written for the spare-cell database must
be generated again in full from the metal-change netlist, not for chain 5 alone, because the
chains shift in parallel and ``header[45]`` now captures the new flop's value where it captured
0 before. The five spare cells carry the new logic's faults, which the old program does not
cover.

Clusters 11 and 34 are no longer complete, and the other 79 clusters remain whole for later
changes. The views of the metal-change database (``make metal-views``) are written again in
full from it. They differ from the spare-cell database's in the netlist (the five spare cells'
connections and the new net names ``metal_*``), in the parasitics of the 16 rerouted nets, and
in the clock latency of the registers on ``clknet_leaf_45_clk``, whose wires were routed again
with the new branch. The ports, their timing arcs and the constraints are the same.


1.2 GHz grade
-------------

The grade is the same engine, header bit 45 included, closed at a core clock of 833 ps on the
updated kit (CDEF Strength Search Engine Specification, section 1.2 GHz grade; run record
Fast 03). Its RTL is the metal change's patched copy, made again by ``make fast-sources`` in
``build/fast/src``. It is a layout of its own, synthesized, placed and routed anew, so its cells,
nets and scan chains are not those of the other databases. The die, notch, ports, pins and pin
order are the frozen design's, and the SoC places it as it places the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Current hand-off
     - 1.2 GHz grade
   * - ``clk`` period, func mode
     - 909 ps
     - 833 ps
   * - ``reg_clk`` period, func mode
     - 1818 ps
     - 1666 ps
   * - Mean insertion delay of ``clk`` at SS, TT, FF
     - 353.3, 262.1, 210.1 ps
     - 328.3, 244.6, 197.0 ps
   * - Mean insertion delay of ``reg_clk`` at SS, TT, FF
     - 347.1, 258.9, 208.6 ps
     - 331.0, 246.9, 198.9 ps
   * - Func constraints
     - ``constraints/func.sdc``
     - ``constraints/fast/func.sdc``
   * - Power at SS, TT, FF, workload (``make power-corners``)
     - 93.9, 99.1, 107.3 mW
     - 103.1, 108.5, 117.7 mW
   * - Stated memory power
     - 3.0 and 1.8 mW per macro
     - 3.28 and 1.97 mW per macro
   * - Static drop, worst rail (sign-off)
     - 1.89%
     - 2.08%
   * - Spare clusters
     - 79 whole of 81
     - 82 whole
   * - Views
     - ``make metal-views``, ``build/flow/views_metal``
     - ``make fast-views``, ``build/fast/flow/views_spare``

The grade's func constraints differ from the 1.1 GHz design's only in the two periods. The port
delays stay in ps, so the budgets inside the block shrink by 76 ps on ``clk`` and 152 ps on
``reg_clk``. The shift constraints are shared. Both clocks must still come from one source with
coincident rising edges within 20 ps at the ports.

The views are written from the grade's final database in the same way as the hand-off's, at the
updated layer RC and extraction rules, and their SDC views carry the grade's periods. The scan
chains are the grade's own: chains 0 to 6 hold core flops and do not invert, and chain 7 holds
the register-clock flops behind a lockup latch and inverts. The 82 spare flops stay outside
them. No test program has been generated for the grade's netlist.

The grade's spare clusters have the hand-off's mix and lattice, so a metal-only change on it
follows the Spare cells and Metal change sections, with the grade's own cluster places
(``build/fast/flow/results/asap7/cdef_search/spare/clusters.tsv``).


Compact derivative
------------------

The compact derivative is the same engine, header bit 45 included, at the 1.1 GHz design's
clocks and constraints, laid out anew on the updated kit in a plain rectangular slot of its own
(CDEF Strength Search Engine Specification, section Compact derivative; run record Compact 03).
Its RTL is the metal change's patched copy, made again by ``make compact-sources`` in
``build/compact/src``. Its ports are those of the hand-off by name, direction and width, but its
outline, pin places and pin order are its own, so the SoC gives it a slot and a pin plan of its
own.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Current hand-off
     - Compact derivative
   * - Die
     - 293.328 x 183.330 um with the upper-right notch
     - 214.812 x 179.010 um rectangle (38,453 um2)
   * - Pixel streams
     - Left edge, deblocked upper half, source lower half
     - Bottom edge, source x = 4.1 to 48.6 um, deblocked x = 50.7 to 112.9 um
   * - Clocks and resets
     - Bottom edge under the lanes
     - Bottom edge, x = 157.3 to 169.3 um
   * - Results, AXI4-Lite, scan
     - Bottom right part and right edge
     - Right edge: scan y = 4.1 to 11.0 um, AXI4-Lite 11.8 to 59.1 um, results 60.0 to
       88.6 um
   * - Mean insertion delay of ``clk`` at SS, TT, FF
     - 353.3, 262.1, 210.1 ps
     - 318.4, 238.5, 193.2 ps
   * - Mean insertion delay of ``reg_clk`` at SS, TT, FF
     - 347.1, 258.9, 208.6 ps
     - 319.5, 237.9, 191.3 ps
   * - Func constraints
     - ``constraints/func.sdc``
     - ``constraints/func.sdc``
   * - Power at SS, TT, FF, workload
     - 93.9, 99.1, 107.3 mW (``make power-corners``)
     - 94.3, 99.2, 107.6 mW (``make compact-power-corners``)
   * - Static drop, worst rail (sign-off)
     - 1.89%
     - 1.87%
   * - Spare clusters
     - 79 whole of 81
     - 71 whole
   * - Views
     - ``make metal-views``, ``build/flow/views_metal``
     - ``make compact-views``, ``build/compact/flow/views_spare``

The top and left edges carry no pins. Every pin is on M5 at the bottom and on M4 at the right,
spread evenly in each range in the order that the specification's section gives. Both clocks
must still come from one source with coincident rising edges within 20 ps at the ports, and the
bump grid feeds each rail every 50 um on this die as on the hand-off's
(``signoff/bumps_compact.toml``, 32 feed points on VDD and 24 on VSS).

The views are written from the derivative's final database in the same way as the hand-off's, at
the updated layer RC and extraction rules, and its LEF obstructs the whole core on M1 to M7. The
scan chains are its own: chains 0 to 6 hold core flops and do not invert, and chain 7 holds the
register-clock flops behind a lockup latch and inverts. The 71 spare flops stay outside them.
No test program has been generated for the derivative's netlist. A metal-only change on it
follows the Spare cells and Metal change sections, with its own cluster places
(``build/compact/flow/results/asap7/cdef_search/spare/clusters.tsv``).

Software sequence
-----------------

The registers that the sequence uses are listed below. The Registers section of the interface
specification gives the whole map and its access rules.

=======  ========  =====  ===========================================================
Address  Register  Bits   Field
=======  ========  =====  ===========================================================
0x004    CTRL      0      enable
0x004    CTRL      1      commit, set by writing 1 and cleared by the core's copy
0x008    STATUS    1      wait_commit, set by a core reset and cleared by the next copy
0x008    STATUS    2      commit, as CTRL[1]
0x010    COUNT     31:16  Superblocks dropped while waiting for a commit
=======  ========  =====  ===========================================================

After both resets, software starts the block as follows.

#. Write the pending set (DAMPING, REFINE, QBAND, PRUNE and the band registers from 0x100).
#. Write 1 to CTRL.commit.
#. Set CTRL.enable.
#. The core copies the set at the next superblock whose descriptor has the frame-start flag.
   commit and wait_commit then read 0, and results follow.

To change the configuration, software waits until commit reads 0, writes the pending set and
then writes 1 to CTRL.commit. A write to the pending set while commit is 1 is answered SLVERR and
changes nothing.

A core reset alone returns the shadow set to reset values and sets wait_commit, while the
register file keeps enable, commit and the pending set. Software must commit again. If commit
reads 0 after the reset, software writes 1 to CTRL.commit, and the pending set need not be
written again. Until a frame-start superblock arrives with commit at 1, every superblock that
arrives with enable at 1 is consumed without a result and counted in COUNT[31:16]. Software
waits for wait_commit to read 0 before it relies on results.

A register reset alone clears enable, commit and the pending set. The core keeps its shadow set
and stops after its current superblock. Software sets enable again, and writes the pending set
before any new commit, since a commit would otherwise copy the reset values.


Performance counters
--------------------

The counters database adds five read-only counts and a clear register, which the interface
specification defines at the ports in its section Performance counters. The grade and the
compact derivative do not carry them, and there the addresses are unmapped and read 0.

=======  ============  =====  ======================================================
Address  Register      Bits   Field
=======  ============  =====  ======================================================
0x040    CNT_CTRL      0      Write 1 to clear every counter, reads 0
0x044    RES_INTERVAL  31:0   Core clock cycles between the last two result ends
0x048    RES_INT_MAX   31:0   Largest RES_INTERVAL since the last clear or core reset
0x04C    RES_STALL     31:0   Cycles with ``res_valid`` 1 and ``res_ready`` 0
0x050    DBK_WAIT      31:0   Cycles in which the deblocked stream could have sent
0x054    SRC_WAIT      31:0   Cycles in which the source stream could have sent
=======  ============  =====  ======================================================

Rate control reads RES_INTERVAL after each superblock, or RES_INT_MAX over a frame, and compares
it with its budget: 17,973 cycles a superblock at 3840x2160 and 30 frames/s on one pipe, against
11,310 in the sustained workload. A superblock interval near the workload's figure while
RES_STALL rises means that the consumer of the result stream holds the engine back, and DBK_WAIT
or SRC_WAIT rising means that the deblocking filter or the source fetch does. The waits count
only while CTRL.enable is 1.

To measure a window, software writes 1 to CNT_CTRL, waits for the write's response and reads the
counters at the end of the window. Each read returns its counter as it stood one core cycle
before the read address was accepted, and the five reads of a window are not taken at one edge,
so counts that must agree to the cycle are read twice, or with the stream stopped. A count stops
at 0xFFFFFFFF, 3.9 s of core clock, and stays there until a clear or a core reset. A core reset
clears every counter. A register reset leaves them and clears only the enable that the waits
read.


Views
-----

Six sets of hand-off views are written from the layout, one for each database. The frozen
design's views, made before the kit update, are written by ``make views`` into
``build/flow/views`` from the signed-off database, with the kit's layer RC and extraction rules as
installed. The ECO's views, made after the kit update, are written by ``make eco-views`` into
``build/flow/views_eco`` from the ECO's database, with the updated layer RC and extraction rules,
which raise the unit wire capacitance of M1 to M7 by 10%. ``make eco-views`` copies the ECO's
database first and records the checksums of the database and GDS that it used in
``source.sha256``. The ECO's figures are in the ECO's run record. The recovered database's views
are written by ``make lp-views`` into ``build/flow/views_lp``, the spare-cell database's by
``make spare-views`` into ``build/flow/views_spare`` and the metal-change database's by
``make metal-views`` into ``build/flow/views_metal`` in the same way, and the last are the
current hand-off. The first three sets passed ``make check-views`` (run records Release 1.0.1 and
LP 01), and the spare-cell and metal-change sets passed it too (run records Spare 01 and
Metal 01). The grade's are written by ``make fast-views`` into ``build/fast/flow/views_spare``
and read back by ``make fast-check-views``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``cdef_search.lef``
     - Abstract with the pins, obstructions over the L-shaped core on M1 to M7, the supply
       straps, and the notch free
   * - ``cdef_search_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of each corner, each written in a session of its own with the extracted
       parasitics of that session
   * - ``cdef_search.v``
     - Netlist of the layout, with the scan chains and the physical-only cells
   * - ``cdef_search_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Extracted parasitics, one file for each corner
   * - ``cdef_search_func_SS.sdc`` and the rest, one file for each mode and corner
     - The block's constraints with every port delay as a figure against its clock port, read
       without the sign-off installation (Port budgets section)
   * - ``cdef_search.gds``
     - The merged layout with the cells' own layouts and pin labels, on the kit's layers only
   * - ``cdef_search.def``
     - The placed and routed design

The timing models are written from the func constraints without the input driving cells, with
propagated clocks. The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF.

``make check-views`` reads a set back (``VIEWS_DIR=build/flow/views_eco`` for the ECO's). The LEF
and each Liberty are read into the timer, and the netlist is linked against the kit's LEF and
Liberty and the block's LEF, with each corner's SPEF. Each SDC view is read in a plain OpenSTA
session of its own with the kit's Liberty, the netlist and that corner's SPEF, in which a view
that sources another file fails, and its port slacks are compared with those of the mode's own
constraints, read as sign-off reads them, on the same netlist and SPEF. The GDS is read into
KLayout. The check fails in these cases:

- A view is missing or does not read, or a loaded net has no parasitics.
- An SDC view sources another file, gives a port delay other than as a figure against a clock,
  leaves a port without its delay, or gives a port slack more than 1 ps from the mode's own
  constraints at any corner. Ports that are unconnected or held by case analysis have no path
  and are left out of the comparison.
- The GDS has a shape on a layer and datatype that neither the kit's layer map nor the flow's
  stream map (which adds the die area, 235/0) names.
- The port list of the LEF, a Liberty or the netlist differs from the RTL's.
- A pin lies off its side or layer, or its GDS label lies off its LEF pin.
- A shape of the LEF, or a cell, wire or via of the GDS, enters the notch.
- The LEF obstructions leave the L-shaped core open on M1 to M7, or leave part of the M8 and M9
  grid of the GDS uncovered.

``make check-views-faults`` builds bad copies of a set under ``build/views_faults``, beside a
reference copy whose LEF has the notch free and the core covered, and shows that the check passes
the reference and fails on each bad copy.


Known limits
------------

The memories have a typical-only timing view (0.7 V, 25 C). Every path into or out of them,
their part of the SS and FF timing models, and their share of power and drop are estimates. The
constraints give the memories a 10% delay derate, twice that of the cells.

Sign-off's power figure counts 71.0 mW in the memories at TT: 37.4 mW from their typical view
under the workload, and their stated power of 33.6 mW, which it adds (run record Sign-off 01 and
the Power section).

The timing models cover func mode only. Shift mode is timed from the netlist, the SPEF and the
shift constraints.

The SDC views hold each corner's clock arrival in their port delays, so they are valid for the
database that they were written from. A change of the clock tree needs new views.

The kit has no LVS deck. Sign-off therefore traced the metal and vias of the GDS to the cells'
pins and extracted no device (run record Sign-off 01). The kit has no antenna rules either, and
sign-off's antenna check had nothing to judge (run records Sign-off 02 and Sign-off 03). Sign-off's
DRC checks windows of the die, and it ran its 258 rules with no violation (run record Sign-off
01). The flow's own KLayout deck, run whole and flat on an earlier GDS, was stopped before it
finished (run record Route 06).

The GDS merge leaves out the DEF's placement blockages, which hold nothing that the masks need.
The notch's blockage came out on layer 31/0 up to release 1.0.

One change has been made through the spare cells, the header bit of the metal-change database
(Metal change section). A cluster's nine gates and one flop serve a small fix; a larger one takes
cells from neighbouring clusters, whose centres lie about 32 um apart, Manhattan. Each change
must be timed and signed off on its own, since the delay of a spare gate and its new wires adds
to the path that it mends. The unused spare flops give no scan coverage until a change stitches
one into a chain.

The metal change routes every net whose pins it changes again in full, so the clock leaf of a new
flop and the nets that its gates tap get new wiring on M2 to M4, and a net with wires above M4
cannot be tapped without re-cutting those masks too. Its next-state logic was mapped onto the
spare cells by reading the cones of the layout's netlist, with the taps named by net in the
change table, and is proved by ``make check-metal`` and sign-off's equivalence check. No test
program was generated for the metal-change netlist.
