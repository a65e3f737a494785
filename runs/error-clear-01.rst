Error Clear 01: three faults of the hand-off mended by a metal-only change on three databases
=============================================================================================

Three faults were found in the released hand-off (design review EC1 to EC3). An ERROR bit was
lost when a new error of its kind fell at the ``clk`` edge at which its W1C clear took effect,
since the register clock's clear pulse is seen by two ``clk`` edges and the second cleared the
error that the first had set. The refinement turnaround assertion bounded the next command and
not the first window read, so it could only fail at about eight cycles. ``scan_en`` had a stated
budget of 450 ps but was held constant by case analysis in both modes, so no path from it was
timed. The 1.2 GHz grade and the compact derivative carry the same RTL and constraints.

The change was made by metal alone on the metal-change database (final DEF sha256 63a87b07),
on the grade's spare-cell database (f8ba6814) and on the derivative's (f6f7a38a), each as
``make`` rebuilt it on a new machine at the start of this work and equal to release 1.5.

Patched RTL
-----------

``eco/error_clear/rtl.patch``, on top of the metal change's patches, gives each ERROR bit a
flop without reset, ``err_clear_seen``, that holds the clear pulse for one edge, and the bit's
next state takes ``err_clear & ~err_clear_seen``. The turnaround assertion samples the window
reader's read enables (``window_read``, the OR of ``dbk_rd_ce``) and fails unless the next
pass's first read enable is registered by E6, six edges after the final total. The testbench
patch ends the stream_errors run with nine cases: each bit, with a new error one edge before, at
and after the edge W at which the clear takes effect, each read at the first ``reg_clk`` edge
after the response and 30 cycles later. The cases run inside stream_errors because sign-off's
bench allows twelve runs: a thirteenth run was tried first and taken out before any sign-off
check read it.

Each database's own synthesis settings were run on the copy. Against the database's own
synthesis, each adds the three ``u_sched.err_clear_seen[*]`` registers and drops none (the
hand-off's also lists ``sb_copied`` of the metal change). Logic cells 50,117 (hand-off settings),
52,020 (grade) and 50,890 (derivative). These netlists are the equivalence references only and
are not laid out.

.. code-block:: text

   make error-clear-bench
   stream_errors: BENCH PASS, as it must
   workload: BENCH PASS, as it must
   make error-clear-bench-faults
   BENCH FAIL stream_errors: ERROR[0], error at W: ERROR reads 0x6 and then 0x6, expected 0x7
   BENCH FAIL stream_errors: ERROR[1], error at W: ERROR reads 0x5 and then 0x5, expected 0x7
   BENCH FAIL stream_errors: ERROR[2], error at W: ERROR reads 0x3 and then 0x3, expected 0x7
   unmended: the bench failed, as it must
   turnaround_6: BENCH PASS, as it must
   turnaround_7: the bench failed, as it must

The unmended copy fails at W for each bit and passes the cases at W - 1 and W + 1. The
turnaround copies hold the refinement pick two and three cycles longer, which registers the
first read enable at E6 and E7. The workload run passes on the first and fails on the second
with "first window read of the next refinement pass not within six cycles". A first form of the
assertion, which sampled the final total one edge late, let the second pass too, and was mended
before any sign-off run.

The change
----------

Each bit takes a spare scan flop, a NAND2 and an inverter from one cluster near its status
register. The NAND2 of the held pulse's inverted output and the clear gives the first edge
inverted, and the inverter feeds the gate input that took the clear before. In two places the
databases differ:

- The grade's ERROR[1] clear net has wires on M7, which the change keeps. There the flop takes
  its pulse through a spare inverter from the register clock flop's output, and the other input
  of the next state's clear term is gated with the held pulse in place of the clear.
- The derivative's ERROR[1] gate takes the clear inverted, so a spare inverter makes the pulse
  for the flop and the NAND2 output feeds that gate directly.

Stage timing of the first connections missed hold into the new flops from ``reg_clk``, whose
crossing carries 28 ps of hold uncertainty: -10.5 and -4.4 ps on the derivative's ERROR[1] and
ERROR[2], +4.0 on its ERROR[0] and +5.5 on the grade's ERROR[0]. Those flops now take their
pulse through a spare OAI22 with all four inputs on the pulse and an inverter, and the
derivative's ERROR[1] through a buffer as well (+8.0 ps after). A spare cell's input left on its
tie fails the change check, so the OAI22's B inputs are driven too.

With ``scan_en`` timed in the shift mode, three register clock flops on the hand-off's first
scan enable leaf, next to the root, missed hold at FF (-10.7 ps for ``u_regs.write_data[18]``,
``write_strb[3]`` and ``write_data[22]``). They now take their scan enable through a spare buffer
and two inverters in cluster 4. The grade's and the derivative's worst scan enable hold was
+12.7 and +26.0 ps, so they need no such cells. A one-off timing session at FF on the final
databases, with the shift mode's SDC and every path from ``scan_en`` listed, reads +23.2, +12.9
and +26.2 ps as the worst scan enable hold of the hand-off, the grade and the derivative. That
session is not a make target. Sign-off's shift-mode hold covers the same paths.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 22 26 26 26

   * - Database
     - ERROR[0], [1], [2]
     - Scan enable
     - Nets routed again
   * - Hand-off
     - clusters 3, 2 and 16, 3 cells each
     - cluster 4, 3 cells
     - 32
   * - Grade
     - clusters 5 (5 cells), 16 (4) and 9 (3)
     - none
     - 31
   * - Derivative
     - clusters 17 (5 cells), 16 (6) and 14 (5)
     - none
     - 34

The first connection stage stopped on the hand-off's ERROR[0] clear net, which has one piece of
M5, and the scan enable leaf reaches M6; the grade's ERROR[1] clear net reaches M7. Touched nets
are therefore routed again in full on M2 to M6, and M7 to M9 and V6 to V9 keep every shape. The
router put every touched net on M2 to M4, so M5, M6, V4 and V5 change by removal alone. On the
hand-off (``make error-clear-layers``):

.. code-block:: text

   layer       pieces   removed     added    nets
   M2          271656       214       303      32
   M3          209164       227       281      32
   M4           71933        98        59      23
   M5           40482        19         0       6
   M6           11902         2         0       2
   M7            3464         0         0       0
   V4           30700        24         0       6
   V5           15385         4         0       2
   V6            6649         0         0       0
   layers changed: M2, M3, M4, M5, M6, V1, V2, V3, V4, V5

The derivative re-cuts M2 to M5 and V1 to V4. Every route stage ended with 0 wiring faults and
0 routing markers. ``runs/error-clear.png``, written by ``make error-clear-picture``, shows the
hand-off's used spare cells in yellow and the rerouted wires.

Checks
------

``make error-clear-checks`` and its ``fast-`` and ``compact-`` forms passed on all three: the
change check (every used spare cell, the clock and chain of each new flop, no start cell moved,
and the next states of the ERROR bits, the held pulses and the three scan flops equal to the
patched netlist's; on the hand-off together with the metal change, against the spare-cell
database), the copy's equivalence to its RTL, no banned cell, SLVT 8.04%, 15.49% and 12.78%,
clock-pin slew at SS 54.8, 45.9 and 55.7 ps, the new flops' clock arrival within their leaves'
registers, all eight chains shifting clean with the new flops in them, and the four-state reset.
``error-clear-check-faults`` planted an untied input, a tied clock, an unstitched scan input and a
moved cell in copies of each final DEF, and the change check failed each one.

Sign-off
--------

Whole runs of the three configurations on commit dc196df's flow, one at a time on 14 jobs with
``--record``: the hand-off's in 53 minutes, the grade's in 53 and the derivative's in 47. Each
ended with SIGNOFF PASS, 29 passed, and antenna, rebuilt, levels, faults (release only) and record
(written, not compared) not applicable.

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS cdef_search_error_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdef_search_fast_error_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cdef_search_compact_error_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Before (release 1.5) and after
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Hand-off
     - Grade
     - Derivative
   * - Setup at SS, func
     - +16.7 to +16.7 ps
     - +17.8 to +18.2 ps
     - +22.4 to +22.4 ps
   * - Hold at FF, func and shift
     - +7.3 to +7.3 ps
     - +8.2 to +8.2 ps
     - +7.8 to +7.8 ps
   * - ``scan_en`` timed, setup at SS
     - no, then +4,542 ps
     - no, then +4,572 ps
     - no, then +4,563 ps
   * - Register clock group, setup at SS and hold at FF
     - +101.5 and +11.0 to +101.5 and +11.1 ps
     - +17.8 and +11.1 to +18.2 and +11.1 ps
     - +98.9 and +13.4 to +98.9 and +13.4 ps
   * - Power at TT
     - 98.7 to 98.7 mW
     - 108.0 to 108.0 mW
     - 98.8 to 98.8 mW
   * - Static drop, VDD and VSS
     - 1.19% and 1.89%, unchanged
     - 1.31% and 2.08% after
     - 1.87% and 1.69% after
   * - Cells added, start cells changed
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - Nets rerouted
     - 32
     - 31
     - 34
   * - Final DEF sha256
     - 63a87b07 to 50c47086
     - f8ba6814 to 63135622
     - f6f7a38a to 29d43781

The ``bench_sb_cycles`` figure stays 11,310 on all three, coverage is 99.1% of lines and 98.9%
of branches, and 27 of 30 mutants and 18 of 20 in control logic are caught. The figures are in
``runs/signoff.csv``. ``make error-clear-power-corners`` measured the three databases at SS, TT
and FF with the activity of these runs (below), and ``make error-clear-views`` with its ``fast-``
and ``compact-`` forms wrote the views, which ``error-clear-check-views`` and its forms read back
with every item passing.

.. code-block:: text

   make error-clear-power-corners, total with stated memories, mW
   database                         SS        TT        FF
   cdef_search_error_clear          93.929    99.109    107.343
   cdef_search_fast_error_clear     103.137   108.487   117.675
   cdef_search_compact_error_clear  94.295    99.244    107.561
   power-corners: all pass (three times)

The memories have a typical view only, so their share at SS and FF is an estimate.

Not run
-------

The release faults of the three configurations were planted by ``error-clear-check-faults``
and not by a release run of sign-off. No release was made. The counters database carries the
same RTL fault and was not changed.
