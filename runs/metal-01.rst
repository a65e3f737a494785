Metal 01: header bit 45 by a metal-only change on the spare-cell database
=========================================================================

Header bit 45 of the result stream marks the superblock at which the core copied the pending
register set (CDEF Strength Search Engine Interface, Result stream). It was added by metal alone
on the spare-cell database as ``make spare`` rebuilds it (final DEF sha256 536744e7). The final
DEF of the metal-change database is sha256 63a87b07, written by ``make metal`` at commit bd6e233
and unchanged by every later commit up to this record.

Patched RTL and netlist
-----------------------

``eco/metal/rtl.patch`` adds the register ``sb_copied`` to the candidate scheduler. It loads with
the superblock descriptor when the scheduler takes a buffer set, with the copy condition (frame
start in the descriptor while commit is 1), and the summary header carries it in bit 45.
``eco/metal/model.patch`` and ``eco/metal/tb.patch`` make the reference model predict the bit and
the testbench compare it in every header, with directed checks of the stated value (Testbench,
below).

``make metal-synth`` ran the frozen design's synthesis script and settings on the patched copy.
``make metal-added`` compares it with the frozen netlist:

.. code-block:: text

   registers added:
   \u_sched.sb_copied$_DFFE_PP_
   registers removed:
   logic_cells           50574      50430
   synth_cells           50667      50493
   flops                 10142      10143

One register was added, not the two that a reading of the RTL suggests. The result stream's
header register copies all 64 bits of the summary header, and the frozen synthesis kept
``u_result.header[45]`` and its path to the output, loading a constant 0 (its next state was
NOR2 of the header load enable and its own output). The change therefore adds ``sb_copied`` and
changes the next state of ``header[45]`` alone. The patched netlist's own timing estimate reads
-32.7 ps against +3.5 ps for the frozen one, because the synthesis maps the filter lanes a
little differently. That netlist is the reference for the equivalence checks only, and is not
laid out. ``make metal-equiv`` proved it equal to the patched RTL (EQUIVALENT, scan_en held at
0, registers free).

The change
----------

``eco/metal/change.tsv`` gives each new cell's function, the spare kind that carries it and the
nets of its pins. The next state of ``sb_copied`` is OAI22(load_n, copy_n, load, copied_n), as
the patched netlist maps it, with ``load_n`` from a spare inverter. The next state of
``header[45]`` reuses the frozen NOR2: its output (load enable low and bit set) goes through a
spare inverter into both B inputs of a spare OAI22, whose A inputs are the inverted header load
enable and ``copied_n``. ``make metal``:

.. code-block:: text

   metal: 81 clusters, 81 complete
   metal: copied on spare_34_sdfh, cluster 12.40 um from its near list
   metal: load_n on spare_34_inv_a, cluster 12.40 um from its near list
   metal: copied_next on spare_34_oai22_a, cluster 12.40 um from its near list
   metal: header_hold on spare_11_inv_a, cluster 14.09 um from its near list
   metal: header_next on spare_11_oai22_a, cluster 14.09 um from its near list
   metal: copied CLK on clknet_leaf_45_clk
   metal: copied stitched between u_sched.luma_totals\[67\]$_DFFE_PP_ and u_sched.luma_totals\[99\]$_DFFE_PP_, 18.14 um of detour
   metal: 16 nets touched, 11 of them had wires
   metal route: 68323 nets held, 16 nets to route
   metal splice: 16 nets routed on M1, M2, M3, M4, VIA12, VIA23, VIA34
   metal check: 0 wiring faults, 0 routing markers

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 18 22 12 48

   * - Cell
     - Spare
     - Cluster
     - Inputs
   * - copied
     - ``spare_34_sdfh``
     - 34
     - CLK ``clknet_leaf_45_clk``, D ``metal_copied_next``, SE ``net570``, SI from
       ``u_sched.luma_totals[67]``
   * - load_n
     - ``spare_34_inv_a``
     - 34
     - ``_033786_`` (descriptor load enable)
   * - copied_next
     - ``spare_34_oai22_a``
     - 34
     - ``metal_load_n``, ``_065134__eco_net_0`` (copy condition, inverted), ``_033786_``,
       ``metal_copied_n``
   * - header_hold
     - ``spare_11_inv_a``
     - 11
     - ``_022896_`` (the frozen next state of ``header[45]``)
   * - header_next
     - ``spare_11_oai22_a``
     - 11
     - ``net4829`` (header load enable, inverted), ``metal_copied_n``, ``metal_header_hold_n``
       twice

The 16 touched nets are the three new ones into and out of each gate, the flop's output, the
four taps (``_033786_``, ``_065134__eco_net_0``, ``net4829``, ``_022896_``), the clock leaf, the
scan enable ``net570``, the scan link's old net ``_002234_``, and the tie nets of clusters 11
and 34. Each was routed again in full on M2 to M4, the layers that it used before, in a session
from the connected DEF with every other net held as special wiring, and spliced back.
``runs/metal-change.png`` shows the five cells in yellow and the new wires, M2 blue, M3 cyan and
M4 white. The long wire is ``metal_copied_n`` from cluster 34 down to cluster 11.

``make metal-layers`` counts the wire and via pieces that differ from the spare-cell DEF:

.. code-block:: text

   layer       pieces   removed     added    nets
   M2          271567        99       127      16
   M3          209110        82       123      16
   M4           71972        13        33      13
   M5           40501         0         0       0
   M6           11904         0         0       0
   M7            3464         0         0       0
   V1          217325        34        39      15
   V2          261876        88       138      16
   V3           84453        20        65      13
   V4           30724         0         0       0
   V5           15389         0         0       0
   V6            6649         0         0       0
   layers changed: M2, M3, M4, V1, V2, V3

The change re-cuts six masks: M2, M3, M4 and the vias V1, V2 and V3. M4 cannot be kept, since
four of the touched nets (the clock leaf, ``_022896_``, ``_002234_`` and ``net570``) had wires
on it, and a net is routed again in full. M1 and the pins on it, M5 to M9 and V4 to V9 keep every
shape, one metal and one via layer more than the configuration's frozen table asks (M6 to M9,
V5 to V9).

First attempt: the clock leaf
-----------------------------

The first run clocked the flop from the leaf of the descriptor registers nearest it,
``clknet_leaf_29_clk``, whose nearest sink lay far from cluster 34. The rerouted leaf gave the
flop's clock pin 48.4 ps of wire delay at FF, 50 ps later than its neighbours, and stage timing
failed hold into it:

.. code-block:: text

   metal func FF hold: worst -47.6 ps, total -81.4 ps, 2 of 21832 ends fail
        -47.6  u_sched.luma_totals[67]$_DFFE_PP_/QN -> spare_34_sdfh/SI
        -33.8  u_regs.cfg_commit$_DFFE_PP_/QN -> spare_34_sdfh/D

The flop needs the descriptor register's clock and gate, not its leaf. The script now takes the
leaf with a clock pin nearest the flop among all leaves under the same gate, or none, as the
descriptor register (found by walking the tree's buffers upwards), and a scan link whose first
flop is on that leaf costs 20 um less. The flop then landed on ``clknet_leaf_45_clk``, on which
its scan link also starts, and every end met hold with no other change (design review LR20).

Timing
------

Stage timing (``make metal-timing``, the kit update's extraction) against the spare-cell
database, func mode, worst slack by class in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Class
     - Setup SS, spare
     - Setup SS, metal
     - Hold FF, spare
     - Hold FF, metal
   * - Pixel memory read
     - 65.9
     - 65.9
     - 210.7
     - 210.7
   * - Window to lanes
     - 11.6
     - 11.6
     - 24.5
     - 24.5
   * - Direction search
     - 5.8
     - 5.8
     - 7.4
     - 7.4
   * - Lane error and accumulation
     - 50.0
     - 50.0
     - 26.2
     - 26.2
   * - Accumulation
     - 11.3
     - 11.3
     - 13.5
     - 13.5
   * - Memory write
     - 22.5
     - 22.5
     - 21.0
     - 21.0
   * - Input ports
     - 18.5
     - 18.5
     - 11.1
     - 11.1
   * - Output ports
     - 26.4
     - 26.4
     - 42.5
     - 50.1

No class moved but the output ports' hold at FF. Port budgets count from the register whose
clock arrives nearest the mean (the SDC's reference pin), and the added clock sink moved that
choice from ``u_dir.g_slot[4].stored[8]`` to ``u_sched.shadow[331]``, whose clock path shares
more of the tree with ``res_data[30]``'s, so 7.7 ps more reconvergence pessimism is credited.
Shift mode reads the same hold figures, and its setup is over 4.5 ns in every class.

The new paths (``make metal-paths``), worst in each group, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - Setup SS, func
     - Hold FF, func
     - Hold FF, shift
   * - Into ``spare_34_sdfh/D``
     - 402.4
     - 29.7 (from ``u_regs.cfg_commit``)
     - 29.7
   * - Into ``spare_34_sdfh/SI`` from ``luma_totals[67]``
     - 724.8
     - 33.1
     - 33.1
   * - From ``spare_34_sdfh``
     - 550.6 (to ``header[45]``)
     - 64.3 (to ``luma_totals[99]/SI``)
     - 64.3
   * - Into ``header[45]/D``
     - 183.5
     - 66.1
     - 66.1

No hold repair was needed: the shortest new path, from the commit register on the register clock
into the flop, keeps 29.7 ps at FF.

The clock check (``make metal-clock-check``) reads the new flop's arrival beside the 36 other
registers on its leaf at every corner and mode:

.. code-block:: text

   func   SS     spare_34_sdfh 346.5 ps, 36 registers on clknet_leaf_45_clk 345.4 to 347.4 ps, slew 35.0 ps, within
   func   FF     spare_34_sdfh 206.4 ps, 36 registers on clknet_leaf_45_clk 205.3 to 207.4 ps, slew 20.7 ps, within
   func   TT     spare_34_sdfh 257.3 ps, 36 registers on clknet_leaf_45_clk 256.2 to 258.2 ps, slew 25.3 ps, within

Shift mode gives the same figures. Over the whole core clock tree the registers arrive from 344.0
to 382.1 ps at SS (skew 38.1 ps) and the worst clock-pin slew is 54.8 ps, under the limit of 60.

Scan
----

``make metal-scan-shift`` traced the chains on the metal-change database and shifted a pattern
through each:

.. code-block:: text

   chains: 10143 flops on the chains, 80 spare flops outside them
   chain 5: spare_34_sdfh joined after stitching
   chain 5: length 1269 (1269 expected), inverting (inverting expected), 0 of 301 bits wrong
   scan shift: 8 chains PASS

Chain 5 gained one flop, and since SDFHx1 has QN only it now inverts. The other seven chains are
unchanged.

Own checks
----------

``make check-metal``:

.. code-block:: text

   check-metal start: PASS 172687 components compared, fill included, 250532 design pins on their start nets, 1 moved as the change table names, 1 scan inputs restitched
   check-metal ties: PASS 5 spare cells used, 967 unused compared with the start, 5 cells in the cells table
   check-metal clock: PASS spare_34_sdfh CLK on clknet_leaf_45_clk from clkbuf_leaf_45_clk, under port clk as the 121 u_sched.sb_desc* registers, 0 of them on that leaf
   check-metal chain: PASS spare_34_sdfh SI from u_sched.luma_totals[67]$_DFFE_PP_ QN through 0 relays, QN to u_sched.luma_totals[99]$_DFFE_PP_ SI, SE on net570 with 18 other scan flops
   check-metal function u_result.header[45]$_DFFE_PP_: equal over 4 inputs (metal 4, reference 4)
   check-metal function u_sched.sb_copied$_DFFE_PP_: equal over 13 inputs (metal 13, reference 13)
   check-metal function: PASS 2 of 2 registers equal, largest support 13

``make check-metal-faults`` planted an input left on its tie, a clock left tied, an unstitched
flop and a moved cell in scratch copies, and check-metal failed each in the item named. Run on
the spare-cell DEF itself, its function item fails on ``header[45]``, which loads 0 there.
``make metal-layers`` fails when told to keep M4. The other own checks passed on the new
database: no banned cell, SLVT 8.04%, the four-state reset simulation on the patched RTL and the
final netlist, and the clock and scan checks above.

Testbench
---------

The bench ran its twelve runs on the patched copies, in sign-off's bench check and again with
coverage, mutants and on the final netlist (gatesim). The model predicts bit 45 in every header,
and the testbench compares it there. It also fails any header whose bit is 1 without the
frame-start flag, a first result after a core reset whose bit is not 1, and bits 47:46 that are
not 0. Directed checks in the registers, commit, stream-error and reset runs hold 34 named
superblocks to the value that the interface states, whatever the model says. They cover a commit
before a frame start (1 on that superblock alone), a frame start without a commit (0), a commit in
mid-frame (0 until the next frame start, 1 there), the first superblock scored after a core reset
and three dropped ones (1), a core reset in the middle of a copied superblock and of one with a
commit waiting (no result from it, 1 on the next), and headers held at the port by a result
stream that takes a counted number of beats, while the next superblock starts, with copied and
plain superblocks in both orders. No new run was added, since the bench list already holds the
twelve runs that sign-off allows.

The checks were seen to fail on bad designs, built with Verilator in a scratch folder and run
with sign-off's twelve plusargs: the patched RTL with the frozen model and bench (0 of 12 pass,
each on its first header), bit 45 held at 0 (0 of 12 pass, also with the model given the same
error, through the first-result-after-reset check), held at 1, never cleared, loaded in every
cycle and inverted (0 of 12 pass each), the bit taken from commit alone (6 of 12 fail), the bit
taken from the frame-start flag alone with the model given the same error (caught by the directed
check on superblock 506), and the result stream's header bit loaded in every cycle (caught at
superblock 513 once the held-header case was added, after a first version of the bench had
missed it).

The first sign-off run without the patched testbench (``--only layout,timing,decks``, folder
``metal_try2``) already read the gate-level netlist setting the bit on the first superblock, which
the unpatched model did not expect:

.. code-block:: text

   BENCH FAIL workload: superblock 0 beat 0 is header seq 0 col 43 row 25 NL 8 NC 4 NR 4 band 3 short 0 var 430 (0x01ae2e48192b0000), expected header seq 0 col 43 row 25 NL 8 NC 4 NR 4 band 3 short 0 var 430 (0x01ae0e48192b0000) (cycle 12112)

Coverage on the patched RTL is 99.06% of lines (1,261 of 1,273) and 98.94% of branches (558 of
564), and the lines that the patch adds are covered. The mutants check caught 28 of 30 (93.3%)
and 18 of 20 control mutants (90%). Its four survivors are those of the frozen design, which the
verification plan explains (the error memory's write enable, the lane clock gate, the chroma
total's write and the window reader's kind). No mutant was drawn in the lines that the patch
adds, so the directed checks above stand for them.

Sign-off
--------

The whole sign-off run of ``signoff/cdef_search_metal.toml`` with ``--record``, at commit
645e7a2, took 51 minutes and passed (folder ``build/signoff/cdef_search_metal``, figures
committed in 3b225f1). The testbench patch took its last revision while this run was under way,
and the patched copies were written again at that point, so its bench, coverage and mutants may
have read either revision. The release 1.3 run, from a clean checkout, ran them on the committed
patches throughout.

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 132 s
   PASS  slack        36 of 36 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 1601 s
   PASS  bench        16 of 16 items passed, 1656 s
   PASS  power        4 of 4 items passed, 1716 s
   PASS  routing      6 of 6 items passed, 1766 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  ir           2 of 2 items passed, 2445 s
   PASS  coverage     3 of 3 items passed, 2526 s
   PASS  drc          3 of 3 items passed, 2784 s
   PASS  mutants      2 of 2 items passed, 2893 s
   PASS  rtl          7 of 7 items passed, 3036 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_sb_cycles=11310 synth_cells=50493 die_area_um2=53776 core_area_um2=51735 cell_area_um2=8623.4 wire_length_um=4.8149e+05 power_mw=98.681 period_ns=0.909 setup_slack_ns=0.016725 hold_slack_ns=0.007263 timed_endpoints=43664 exceptions=2 excepted_endpoints=0 cells_start_changed=0
   SIGNOFF PASS cdef_search_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table kept ports, pins, pin order, outline, placement, base layers, M5 to M9 and V4 to
V9 with 0 changes, and the clock tree with the one change that its exceptions allow (the new
flop). The goals read 0 cells added, moved, removed or resized and 16 nets rerouted. Setup is
+16.7 ps at SS and hold +7.3 ps at FF in func mode, and shift mode has +4,583.8 ps of setup and
the same hold, all as on the spare-cell database. The equivalence check compared the final
netlist with the patched netlist, and the RTL check with the patched RTL, both with scan_en at
0. Power on the workload is 98.68 mW at TT (spare-cell database 98.68 mW), leakage 1.6025 mW,
and the static drop 1.19% on VDD and 1.89% on VSS, all as before. ``make power-corners`` over the
spare-cell and metal-change databases gave:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Database
     - SS
     - TT
     - FF
   * - Spare-cell, total with the memories' stated power
     - 93.921 mW
     - 99.099 mW
     - 107.330 mW
   * - Metal-change, total with the memories' stated power
     - 93.923 mW
     - 99.102 mW
     - 107.333 mW
   * - Metal-change, standard-cell leakage
     - 0.4056 mW
     - 0.0557 mW
     - 0.0353 mW

The new flop and its four gates add 2 to 3 uW. The memories' figures rest on their typical view
at every corner and are estimates. The release 1.3 record gives all five databases.

The six release faults of the configuration (the four check-metal faults, a small clock buffer
and a cut chain on this database) are planted only at a release, in the release 1.3 record.

What was not done
-----------------

No test program was generated; the integration notes ask for one generated again in full from
this netlist (design review LR23). check-metal compares next states only of the registers
behind the used spare cells, the other registers resting on its pin-by-pin comparison with the
start and on sign-off's equivalence check. The taps were named by net in the change table after
reading the cones of the frozen layout's netlist, and check-metal and sign-off's equivalence
check prove their function; the script finds the clusters, the clock leaf and the scan link by
query.
