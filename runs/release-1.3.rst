Release 1.3
===========

Release 1.3 is commit 3b225f1. It adds the metal-change database (run record Metal 01), which
carries header bit 45 of the result stream on five spare cells of the spare-cell database and is
the current hand-off. The frozen design, the kit-update ECO, the leakage recovery and the spare
cells are those of release 1.2.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12`` ran in a fresh clone of 3b225f1 placed
beside the project, with an empty ``build/`` and an empty ``HOME``. It rebuilt synthesis, the
frozen layout to GDS, the kit-update ECO, the leakage recovery, the spare cells and the metal
change with the patched RTL's synthesis, each with its own checks, then the whole release run of
each configuration, the power of all five at every corner, the recovery's leakage target, and
the five view sets with their check. It took 160 minutes on 6 layout threads, 8 ECO,
spare-cell and metal-change threads, 4 recovery threads and 12 sign-off jobs, and exited
0. The builds and own checks took 10 minutes, and the five sign-off runs 26, 23, 23, 28
and 39 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdef_search_eco: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       26 of 26 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdef_search_lp: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       21 of 21 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdef_search_spare: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       19 of 19 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdef_search_metal: 31 passed; not applicable: antenna, rebuilt, levels

   power-corners: all pass
   lp-targets: SS standard-cell leakage 27.9% below the start's, at least 25.0% asked
   check-views: all pass      (frozen, ECO, recovered, spare-cell and metal-change views)

The lock check ran in each configuration and passed, so ``tb/`` is its locked copy. The metal
change's bench, coverage, mutants, gate-level runs and RTL comparison ran on the copies patched
by the committed patches: bench 16 of 16, lines 99.06% and branches 98.94%, 28 of 30 and 18 of 20
mutants caught. Every own check passed (``own checks passed``, ``ECO checks passed``,
``recovery checks passed``, ``spare-cell checks passed`` and ``metal-change checks passed``,
with ``check-metal: all 5 checks passed``, the patched netlist EQUIVALENT to the patched RTL,
``layers changed: M2, M3, M4, V1, V2, V3``, and ``scan shift: 8 chains PASS`` on all five
netlists, chain 5 of the metal-change database 1,269 flops and inverting). Each of the
twenty-six release faults failed its check:

.. code-block:: text

   memory_turned                 the command exited with 2 and printed 'FAIL'
   slvt_heavy                    the command exited with 2 and printed 'against 32%, FAIL'
   chain_cut_short               the command exited with 2 and printed 'chains wrong'
   reset_undriven                the command exited with 2 and printed 'FAIL'
   clock_buffer_small            the command exited with 2 and printed 'clock pins over the slew limit'
   rules_scaled_wrongly          the command exited with 2 and printed 'check-kit: 0 layer RC'
   frozen_cells_kept             the command exited with 2 and printed '24883 banned cells in the layout'
   memory_and_pin_moved          the command exited with 2 and printed 'macro u_dbk_a0.u_mem'
   cells_moved                   the command exited with 2 and printed 'of the cells changed beyond the swaps, over'
   recovered_banned_cells        the command exited with 2 and printed '24883 banned cells in the layout'
   recovered_chain_cut_short     the command exited with 2 and printed 'chains wrong'
   recovered_cells_moved         the command exited with 2 and printed 'cells moved'
   recovered_clock_buffer_small  the command exited with 2 and printed 'clock pins over the slew limit'
   spare_cluster_incomplete      the command exited with 2 and printed 'partial clusters'
   spare_input_untied            the command exited with 2 and printed 'spare inputs not on their tie net'
   spare_start_cell_moved        the command exited with 2 and printed 'cells moved'
   spare_cluster_missing         the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   spare_output_loaded           the command exited with 2 and printed 'spare outputs loaded'
   spare_clock_buffer_small      the command exited with 2 and printed 'clock pins over the slew limit'
   spare_chain_cut_short         the command exited with 2 and printed 'chains wrong'
   metal_clock_buffer_small      the command exited with 2 and printed 'clock pins over the slew limit'
   metal_chain_unstitched        the command exited with 2 and printed 'check-metal chain: FAIL'
   metal_cell_moved              the command exited with 2 and printed 'check-metal start: FAIL'
   metal_input_untied            the command exited with 2 and printed 'check-metal ties: FAIL'
   metal_clock_tied              the command exited with 2 and printed 'check-metal clock: FAIL'
   metal_chain_cut_short         the command exited with 2 and printed 'chains wrong'

Checksums of the released layouts (sha256):

==================  ==========  ==================================================================
Database            File        sha256
==================  ==========  ==================================================================
Frozen design       final DEF   48c2a4d7cb73ad679a7cec1120ff4f26a6c57fd3f9c51e193ed80cbe56c5e858
Frozen design       GDS         a14f575478e8477b5d22d50f30348db2b2d5783a0696b054d773fdfd607749bd
Kit-update ECO      final DEF   c0bf071e239d3136c2f66d2968074dd41940ab4327099c3d432c2668dd7c7d0b
Kit-update ECO      GDS         80d19a3917bdf0e64310bc7fcd656c86c4ae4239836bfed647a57d6513bc68de
Leakage recovery    final DEF   2c083b1f2713c175eb229367fcae8c6991463007d20df3dcc5cff18a765d3e6b
Leakage recovery    GDS         528a1f145ed09d04cc0d09fa4d311129caaca8f27617daf01d27120180f79059
Spare cells         final DEF   536744e776f5cefd92a32d48f5e46279020486ba683b85f3266006af82306261
Spare cells         GDS         df6a1fc09e41b65188dcb654dee9e76e6e1a75cf42b41ac02159fe227936aae0
Metal change        final DEF   63a87b07d2a03413fdccf66391071fc43bf33c82853629f7f816c23c2fc1fcc3
Metal change        GDS         4882c712cfc476208102c3f3b69310127b4736420b3bac70c6d424789fa7a047
==================  ==========  ==================================================================

The first four DEFs are those of release 1.2, and the metal-change DEF is that of run Metal 01 in
the working tree. The GDS files hold the time at which they were written, so their checksums
differ from build to build.

=======================  ============  ============  ============  ============  ============
Figure                   Frozen        ECO           Recovered     Spare cells   Metal change
=======================  ============  ============  ============  ============  ============
Setup func SS / TT / FF  +20.6 /       +17.6 /       +16.7 /       +16.7 /       +16.7 /
                         +155.8 /      +171.7 /      +152.4 /      +152.0 /      +152.3 /
                         +214.7 ps     +234.0 ps     +218.0 ps     +217.9 ps     +217.9 ps
Hold func SS / TT / FF   +20.3 /       +21.7 /       +21.7 /       +21.7 /       +21.7 /
                         +10.3 /       +13.7 /       +13.7 /       +13.7 /       +13.7 /
                         +6.8 ps       +7.3 ps       +7.3 ps       +7.3 ps       +7.3 ps
Setup shift SS           +4,580.6 ps   +4,583.8 ps   +4,583.8 ps   +4,583.8 ps   +4,583.8 ps
TNS, every mode, corner  0             0             0             0             0
IR drop VDD / VSS        1.18% /       1.19% /       1.19% /       1.19% /       1.19% /
                         1.86%         1.89%         1.89%         1.89%         1.89%
Power, TT (sign-off)     97.24 mW      98.89 mW      98.68 mW      98.68 mW      98.68 mW
Power, SS / TT / FF      92.83 /       94.36 /       93.92 /       93.92 /       93.92 /
(power-corners)          97.63 /       99.31 /       99.10 /       99.10 /       99.10 /
                         105.44 mW     107.63 mW     107.33 mW     107.33 mW     107.33 mW
Std-cell leakage, SS     0.454 mW      0.561 mW      0.404 mW      0.406 mW      0.406 mW
Standard cells placed    60,496        63,973        63,973        64,945        64,945
SLVT share               11.95%        13.41%        8.16%         8.04%         8.04%
=======================  ============  ============  ============  ============  ============

These are the figures of the README's tables, which match this run. CI (``.ci/run``) passed its
five steps in a clean clone of 645e7a2, whose build inputs are those of 3b225f1, with an empty
``HOME`` and an empty ``build/`` in 16 minutes (952 s). The commits after 3b225f1 change the
documents and records, and move the holding of a net's wires as special wiring, which the
spare-cell and metal-change routing scripts both had, into ``eco/wires.tcl``. With them
``make spare`` and ``make metal`` rebuilt the same final DEFs (536744e7 and 63a87b07).
