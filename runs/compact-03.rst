Compact 03: the derivative signed off
=====================================

The compact derivative with the fixes that Compact 02 called for, rebuilt from placement to the
spare clusters and GDS in ``build/compact`` on 8 threads (``make compact-spare``) and signed off
with ``--record`` at commit 3cb0dcd (42 minutes on 12 jobs). Its final DEF has sha256 f6f7a38a
and its GDS 8eadd999.

Changes
-------

- The repair at global route keeps a fifth of the slew limit in hand (``SLEW_MARGIN`` 20). The
  placement's repair reads the same setting, so the placement changed a little.
- The routed ECO round repairs slew and load after its hold repair, with the HB delay cells kept
  out, and then hold once more (``ROUTE_ECO_REPAIR_DESIGN``).
- Each memory clock copy that needs a pin buffer stands 3 um from its leaf buffer, so that the
  long wire hangs on the copy and not on the tree net above it. With the copy halfway, as in
  Compact 02, the clock check read 58.4 ps at the copy's input at SS.

Stages
------

==========================  ==========  ========  =====================================
Stage                       Setup, SS   Hold, FF  Overflow or markers
==========================  ==========  ========  =====================================
Placement (ideal clocks)    25.0 ps     21.1 ps   41 tracks in 41 gcells (trial route)
Global route                12.5 ps     -18.7 ps  73 tracks over the derated capacity
ECO round on the route      15.3 ps     8.0 ps    0 router violations
Sign-off                    22.4 ps     7.8 ps    drc, lvs and routing pass
==========================  ==========  ========  =====================================

At placement the cells take 7,710.7 um2, 62.98% of the core with the macros, and 10.5% of them
are SLVT. At global route no gcell edge is short of a track, and the tightest area, at
(152, 74) um in the window-to-lane bundle, is at 102% of the derated capacity. Two hold ends
missed at FF at global route, and the ECO round (336 cells added, 88 nets routed again) closed
them. The spare stage then placed 71 clusters of 12 cells (852 cells, 99.4 um2), every cell
within 16.63 um of one.

.. image:: compact-placement.png
   :width: 480

.. image:: compact-congestion.png
   :width: 430

The congestion map shows the use of the signal layers' tracks in a global route of the clock
tree's database: the macros read full since M1 to M4 are blocked over them, the busiest area of
the logic is the band at x = 140 to 160 um and y = 60 to 120 um where the lanes meet the window's
bundle, and the gcells with a layer over its capacity (magenta) lie at the pin edges of C3 to C5.

.. image:: compact-layout.png
   :width: 480

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  ir           2 of 2 items passed, 2174 s
   PASS  mutants      2 of 2 items passed, 2339 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: bench_sb_cycles=11310 synth_cells=51544 die_area_um2=38453 core_area_um2=36771 cell_area_um2=8267.3 wire_length_um=4.6639e+05 power_mw=98.828 period_ns=0.909 setup_slack_ns=0.022363 hold_slack_ns=0.007823 timed_endpoints=43664 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cdef_search_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst ``reg_clk`` path group reads +98.9 ps of setup at SS and +13.4 ps of hold at FF. Hold
at TT is +14.0 ps and at SS +23.3 ps, and scan shift holds +7.8 ps at FF. The drop is 1.87% on
VDD, worst at ``u_err_0``, and 1.69% on VSS, worst at a clock buffer at (11.8, 4.3) um. Coverage
is 99.06% of lines and 98.94% of branches, and the mutants 27 of 30 and 18 of 20. The final DEF
has 62,070 standard cells, 852 of them spare, and 12.78% of them are SLVT
(``make compact-spare-vt-share``).

The clock check (``make compact-spare-clock-check``) reads at most 55.7 ps at SS, at the input
of ``u_dbk_a2``'s pin buffer after 85 um of wire, 49.8 ps at TT and 47.3 ps at FF:

.. code-block:: text

   func   SS     clk           9693   307.7   318.4   327.1   19.4 327.0-383.2    10799   55.7     0  memory_clock_9_pin_buffer/A
   func   SS     reg_clk        451   309.5   319.5   320.7   11.2 -                529   26.8     0  clkbuf_2_2__f_reg_clk/A

Power with the workload's activity (``make compact-power-corners``) is 94.3 mW at SS, 99.2 mW
at TT and 107.6 mW at FF with the stated memory power, and the standard cells leak 0.512 mW at
SS.

By path class
-------------

Worst slack in ps at 909 ps on the updated extraction, on the current hand-off, the
metal-change database (``make compact-handoff-timing``), and on the derivative's final database
(``make compact-class-timing``). No class fails on either. The class timing reads the
derivative's worst setup as 15.2 ps against sign-off's 22.4 ps.

==============================  ============  ============  ===========  ==========
Class                           Setup SS,     Setup SS,     Hold FF,     Hold FF,
                                hand-off      derivative    hand-off     derivative
==============================  ============  ============  ===========  ==========
Deblocked input                 18.5          100.0         15.8         22.8
Source input                    18.7          31.6          26.4         30.1
Result ready input              24.7          84.0          47.7         32.9
Register inputs                 255.5         314.5         11.1         12.6
Core reset and scan inputs      24.6          69.8          26.8         24.9
Stream ready outputs            77.4          147.0         102.6        54.9
Result outputs                  226.9         215.2         50.1         49.1
Register outputs                637.4         605.9         58.6         55.8
Scan outputs                    26.4          144.1         62.9         33.0
Pixel memory read               65.9          125.9         210.7        202.0
Pixel memory write              22.5          238.4         21.0         18.7
Error memory read               396.3         283.1         199.9        199.7
Error memory write              226.2         117.5         29.2         31.8
Window registers                15.2          125.9         11.9         10.7
Window to lanes                 11.6          38.1          24.5         24.7
Inside the lanes                10.0          17.2          10.0         8.0
Lanes to accumulation           50.0          97.0          26.2         30.8
Accumulation                    11.3          34.5          13.5         12.7
Direction search                5.8           15.2          7.4          10.1
Candidate scheduler             7.4           106.5         15.3         15.7
Pixel writer                    16.0          31.6          15.2         17.3
Result stream                   17.0          84.0          14.2         13.3
Register file                   98.5          97.7          11.1         12.6
Core to register clock          98.5          97.7          33.4         31.3
Register to core clock          43.5          153.6         29.7         32.6
Clock gate enables              194.8         223.7         176.1        136.5
==============================  ============  ============  ===========  ==========

The classes overlap, so a path can count in two of them. The window-to-lane bundle keeps 38.1 ps
at the higher density against 11.6 ps on the hand-off, and the stream input classes keep more
slack, with their pins beside the stream registers. The error memory classes lose 113 and 109 ps
of setup against the hand-off, where the error memories stood beside the result pins in the
bottom arm, and keep over 100 ps. The two layouts come from different netlists, so the figures
compare classes, not paths.

What was not run
----------------

The release faults were planted in the faults run of Compact 02's record, on the previous
layout, and are planted again in release 1.5. No scan test program was generated for the
derivative's netlist. The memories' paths and power rest on their typical-only views and are
estimates.
