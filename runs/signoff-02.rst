Sign-off 02: make signoff from a clean checkout
===============================================

``make signoff`` ran in a fresh clone of commit 06746ae with an empty ``build/`` and an empty
``HOME``. It synthesized the RTL, ran the flow from the floorplan to GDS and the final DEF on 6
threads, ran the project's own checks and then the whole sign-off run on 8 jobs, in 42 minutes
of wall time. The flow rebuilt the final DEF of Sign-off 01 exactly (sha256 48c2a4d7), so the
layout figures of that record stand for this run too.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       15 of 15 items passed
   figures: bench_sb_cycles=11310 synth_cells=50667 die_area_um2=53776 core_area_um2=51735
   cell_area_um2=8065.4 wire_length_um=4.7373e+05 power_mw=97.243 period_ns=0.909
   setup_slack_ns=0.020613 hold_slack_ns=0.006795 timed_endpoints=43660 exceptions=2
   SIGNOFF PASS cdef_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is pending. Of the checks that had nothing to judge, antenna has no rules in the kit,
levels no hardened block, and frozen, rebuilt and faults no entry in the configuration.

The own checks all passed on the rebuilt layout:

==============  ==================================================================
Check           Result
==============  ==================================================================
Floorplan       53.96% starting utilization, five memory columns of 170.45 um in a
                core of 179.01 um, notch clear, pins on their sides, 8 chains
Scan shift      8 chains, 0 bits wrong; six of 1,268 flops and two of 1,267
Reset           no unknown control output after either reset or both, on the RTL
                from X and random starts and on the netlist from X
Clock tree      clk skew 35.7 ps at SS, reg_clk 11.2 ps, clock-pin slew 54.0 ps
                at SS at most, none over 60
Vt share        11.95% SLVT of 60,496 cells
==============  ==================================================================

Mutants: 27 of 30 caught in the whole design and 18 of 20 in the control logic. Coverage: 98.7%
of lines (1,255 of 1,272) and 98.2% of branches (554 of 564). The rtl check rests 237 of its
32,190 compare points on 20,000 random cycles, and equiv compared only with ``scan_en`` at 0.
