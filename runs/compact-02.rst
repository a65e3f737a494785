Compact 02: memory clock repeaters and the first sign-off
=========================================================

Compact 01's layout with a second buffer next to each memory clock pin whose copy buffer stood
more than 20 um away (``compact/post_cts.tcl``, sourced after the clock tree step's own
repair), rebuilt from placement to the spare clusters (``make compact-spare``) and taken through
a whole sign-off run without the release faults (``signoff run`` on
``signoff/cdef_search_compact.toml``, 49 minutes on 10 jobs). The placement was the same cell
for cell as Compact 01's.

Clock tree and route
--------------------

Six memories got a repeater: the upper sets' five and ``u_err_0``.

.. code-block:: text

   Memory clock repeater: u_dbk_a2.u_mem/clk, 60.0 um from memory_clock_9_buffer
   Memory clock repeaters: 6

==========================  ==========  ========  =====================================
Stage                       Setup, SS   Hold, FF  Overflow or markers
==========================  ==========  ========  =====================================
Global route                18.0 ps     7.4 ps    73 tracks over the derated capacity
ECO round on the route      27.1 ps     7.5 ps    0 router violations
==========================  ==========  ========  =====================================

The clock check then read 43.2 ps at most at SS, at a tree buffer, with the memory clock pins
353.8 to 395.5 ps against a register mean of 343.6 ps.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 152 s
           fail slew/func/SS: 2 pins over; worst rebuffer1430/A 0.3243 ns (at most 0.32), load_slew6473/Y 0.3227 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst rebuffer1430/A 0.3243 ns (at most 0.32), load_slew6473/Y 0.3227 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_sb_cycles=11310 synth_cells=51544 die_area_um2=38453 core_area_um2=36771 cell_area_um2=8213.2 wire_length_um=4.6473e+05 power_mw=98.542 period_ns=0.909 setup_slack_ns=0.031108 hold_slack_ns=0.007446 timed_endpoints=43664 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL cdef_search_compact (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Every other check passed, among them slack (setup +31.1 ps, hold +7.4 ps), ir (1.87% on VDD and
1.68% on VSS at the 32 and 24 bump feed points), drc, lvs, bench (``bench_sb_cycles`` 11,310),
coverage, mutants and equivalence. The record check failed because no figures of the derivative
had been recorded yet.

Two nets were 1% over the slew limit at SS after extraction. Both come from the setup repair
at global route, which keeps a tenth of the limit in hand on global-route parasitics. The next
run keeps a fifth (``SLEW_MARGIN`` 20 in ``compact/config.mk``). With that alone, an
``--only electrical`` run then found one hold buffer of the routed ECO round driving 430 ps,
so the ECO round now repairs slew and load after its hold repair where a build asks for it
(``ROUTE_ECO_REPAIR_DESIGN``), and repairs hold once more. The grade's build does not ask for it
and rebuilt to the same DEF (f8ba6814) and GDS (3d0b3628).

The nine release faults of the derivative were then planted in a faults run with the release
flag taken off in a copy of the configuration: each was caught (the floorplan check on a turned
memory and on a pin moved to the top edge, chains cut short, an undriven reset, a small clock
buffer, an all-SLVT placement, the frozen layout with its xp33 cells, a missing cluster and a
register file that keeps commit).

What was not run
----------------

The release faults were not planted in the whole run, and the figures were not recorded.
