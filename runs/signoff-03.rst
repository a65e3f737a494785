Sign-off 03: make signoff on the final testbench
================================================

The testbench then gained stimulus for grid pruning by the short list, source stream errors and
a result held back until the next summary waits, which raised coverage. ``make signoff`` ran
again in a fresh clone, of commit b955edc, with an empty ``build/`` and an empty ``HOME``, in 36
minutes. The RTL, constraints and flow are those of Sign-off 02, and the final DEF was the same
(sha256 48c2a4d7).

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  record       15 of 15 items passed
   figures: bench_sb_cycles=11310 synth_cells=50667 die_area_um2=53776 core_area_um2=51735
   cell_area_um2=8065.4 wire_length_um=4.7373e+05 power_mw=97.243 period_ns=0.909
   setup_slack_ns=0.020613 hold_slack_ns=0.006795 timed_endpoints=43660 exceptions=2
   SIGNOFF PASS cdef_search: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================  ===========================  ===========================
Figure                        Sign-off 02 (06746ae)        Sign-off 03 (b955edc)
============================  ===========================  ===========================
Lines covered                 98.7% (1,255 of 1,272)       99.1% (1,260 of 1,272)
Branches covered              98.2% (554 of 564)           98.9% (558 of 564)
Mutants caught, all           27 of 30                     27 of 30
Mutants caught, control       18 of 20                     18 of 20
Setup at SS, hold at FF       +20.6 ps, +6.8 ps            +20.6 ps, +6.8 ps
Drop on VDD and VSS           1.18%, 1.86%                 1.18%, 1.86%
============================  ===========================  ===========================

The own checks passed as in Sign-off 02. Nothing is pending.
