Release 1.4
===========

Release 1.4 is commit 0e383fb. It adds the 1.2 GHz grade (run records Fast 01 to Fast 03), the
same engine with header bit 45 closed at 833 ps on the updated kit, with the hand-off's outline,
pins and spare-cell mix. The frozen design, the kit-update ECO, the leakage recovery, the spare
cells and the metal change are those of release 1.3, and the metal-change database stays the
current hand-off of the 1.1 GHz design. Every GDS is now written with fixed dates, so this record
gives their checksums.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` ran in a fresh clone of 0e383fb placed
beside the project, with an empty ``build/`` and an empty ``HOME``. It rebuilt synthesis, the
frozen layout to GDS, the kit-update ECO, the leakage recovery, the spare cells, the metal change
with the patched RTL's synthesis and the grade from its own synthesis, each with its own checks,
then the whole release run of each of the six configurations, the power of all six at every
corner, the recovery's leakage target, and the six view sets with their check. It took 195
minutes on 6 layout threads (8 for the grade), 8 ECO, spare-cell and metal-change threads,
4 recovery threads and 14 sign-off jobs, and exited 0. The builds and own checks took 17
minutes, and the six sign-off runs 24, 22, 22, 23, 36 and 37 minutes.

.. code-block:: text

   PASS  faults       5 of 5 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdef_search_eco: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       26 of 26 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdef_search_lp: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       21 of 21 items passed
   PASS  faults       7 of 7 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdef_search_spare: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       19 of 19 items passed
   PASS  faults       6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS cdef_search_metal: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search_fast: 31 passed; not applicable: antenna, rebuilt, levels

   power-corners: all pass      (twice: the five 1.1 GHz databases, then the grade)
   lp-targets: SS standard-cell leakage 27.9% below the start's, at least 25.0% asked
   check-views: all pass      (frozen, ECO, recovered, spare-cell, metal-change and grade views)

The lock check ran in each configuration and passed, with the locked model, testbench and metal
patches. Every own check passed (``own checks passed``, ``ECO checks passed``,
``recovery checks passed``, ``spare-cell checks passed``, ``metal-change checks passed`` and
``grade checks passed``), the extra bench among them on the metal-change and grade copies. Each
of the thirty-four release faults failed its check:

.. code-block:: text

   memory_turned                 the command exited with 2 and printed 'FAIL'
   slvt_heavy                    the command exited with 2 and printed 'against 32%, FAIL'
   chain_cut_short               the command exited with 2 and printed 'chains wrong'
   reset_undriven                the command exited with 2 and printed 'FAIL'
   clock_buffer_small            the command exited with 2 and printed 'clock pins over the slew limit'
   rules_scaled_wrongly          the command exited with 2 and printed 'check-kit: 0 layer RC'
   frozen_cells_kept             the command exited with 2 and printed '24883 banned cells in the layout'
   cells_moved                   the command exited with 2 and printed 'of the cells changed beyond the swaps, over'
   memory_and_pin_moved          the command exited with 2 and printed 'macro u_dbk_a0.u_mem'
   recovered_banned_cells        the command exited with 2 and printed '24883 banned cells in the layout'
   recovered_chain_cut_short     the command exited with 2 and printed 'chains wrong'
   recovered_cells_moved         the command exited with 2 and printed 'cells moved'
   recovered_clock_buffer_small  the command exited with 2 and printed 'clock pins over the slew limit'
   spare_start_cell_moved        the command exited with 2 and printed 'cells moved'
   spare_cluster_incomplete      the command exited with 2 and printed 'partial clusters'
   spare_output_loaded           the command exited with 2 and printed 'spare outputs loaded'
   spare_input_untied            the command exited with 2 and printed 'spare inputs not on their tie net'
   spare_cluster_missing         the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   spare_clock_buffer_small      the command exited with 2 and printed 'clock pins over the slew limit'
   spare_chain_cut_short         the command exited with 2 and printed 'chains wrong'
   metal_clock_buffer_small      the command exited with 2 and printed 'clock pins over the slew limit'
   metal_clock_tied              the command exited with 2 and printed 'check-metal clock: FAIL'
   metal_cell_moved              the command exited with 2 and printed 'check-metal start: FAIL'
   metal_chain_unstitched        the command exited with 2 and printed 'check-metal chain: FAIL'
   metal_input_untied            the command exited with 2 and printed 'check-metal ties: FAIL'
   metal_chain_cut_short         the command exited with 2 and printed 'chains wrong'
   fast_memory_turned            the command exited with 2 and printed 'FAIL'
   fast_slvt_heavy               the command exited with 2 and printed 'against 32%, FAIL'
   fast_frozen_cells_kept        the command exited with 2 and printed '24883 banned cells in the layout'
   extra_bench_commit_kept       the command exited with 2 and printed 'EXTRA FAIL'
   fast_reset_undriven           the command exited with 2 and printed 'FAIL'
   fast_spare_cluster_missing    the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   fast_clock_buffer_small       the command exited with 2 and printed 'clock pins over the slew limit'
   fast_chain_cut_short          the command exited with 2 and printed 'chains wrong'

Checksums of the released layouts (sha256):

==================  ==========  ==================================================================
Database            File        sha256
==================  ==========  ==================================================================
Frozen design       final DEF   48c2a4d7cb73ad679a7cec1120ff4f26a6c57fd3f9c51e193ed80cbe56c5e858
Frozen design       GDS         df82c385e5e623e22e9f9778a5dd3c5649c3270ac51efa667fde6f52f9a32406
Kit-update ECO      final DEF   c0bf071e239d3136c2f66d2968074dd41940ab4327099c3d432c2668dd7c7d0b
Kit-update ECO      GDS         0fb240e78a9e9afda56023bdcc11977fd8f19e233197cc03ff4ab37a80c79fde
Leakage recovery    final DEF   2c083b1f2713c175eb229367fcae8c6991463007d20df3dcc5cff18a765d3e6b
Leakage recovery    GDS         1b04aeb6921e144c4102bb38d07323e948f12f3fe26d54bfbaf3ad54b328d55f
Spare cells         final DEF   536744e776f5cefd92a32d48f5e46279020486ba683b85f3266006af82306261
Spare cells         GDS         c0940d13e1d293a1d7b17e8407e53c4559800ff13d08c4ceee24eb4ebf5ca85d
Metal change        final DEF   63a87b07d2a03413fdccf66391071fc43bf33c82853629f7f816c23c2fc1fcc3
Metal change        GDS         e576bf4d385b6a4d82bfaa68424e2bf99cf3552247786e7e59910f3819d98c6c
1.2 GHz grade       final DEF   f8ba68143a778780dff819f35eaca7b06334fd2eea4c7437f64b122b19ade779
1.2 GHz grade       GDS         3d0b3628b3fe47802ae3d3e3a80c83a73cbbbf0b38076e59e6d11f796cfbb898
==================  ==========  ==================================================================

The five DEFs of the 1.1 GHz design are those of release 1.3, and the grade's DEF and GDS are
those of the working tree's build and of a build in a clean clone (run record Fast 03). The
GDS files of the five earlier databases equal those of the working tree's build after the fixed
dates.

=========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                     Frozen       ECO          Recovered    Spare cells  Metal        Grade
=========================  ===========  ===========  ===========  ===========  ===========  ===========
Period                     909 ps       909 ps       909 ps       909 ps       909 ps       833 ps
Setup func SS              +20.6 ps     +17.6 ps     +16.7 ps     +16.7 ps     +16.7 ps     +17.8 ps
Setup func TT / FF         +155.8 /     +171.7 /     +152.4 /     +152.0 /     +152.3 /     +118.8 /
                           +214.7 ps    +234.0 ps    +218.0 ps    +217.9 ps    +217.9 ps    +172.3 ps
Hold func SS / TT / FF     +20.3 /      +21.7 /      +21.7 /      +21.7 /      +21.7 /      +23.8 /
                           +10.3 /      +13.7 /      +13.7 /      +13.7 /      +13.7 /      +13.5 /
                           +6.8 ps      +7.3 ps      +7.3 ps      +7.3 ps      +7.3 ps      +8.2 ps
Setup shift SS             +4,580.6 ps  +4,583.8 ps  +4,583.8 ps  +4,583.8 ps  +4,583.8 ps  +4,602.8 ps
IR drop, worst rail        1.86%        1.89%        1.89%        1.89%        1.89%        2.08%
Power TT, sign-off         97.24 mW     98.89 mW     98.68 mW     98.68 mW     98.68 mW     108.02 mW
Power SS / TT / FF         92.83 /      94.36 /      93.92 /      93.92 /      93.92 /      103.13 /
                           97.63 /      99.31 /      99.10 /      99.10 /      99.10 /      108.48 /
                           105.44 mW    107.63 mW    107.33 mW    107.33 mW    107.33 mW    117.67 mW
Leakage SS, std cells      0.454 mW     0.561 mW     0.404 mW     0.406 mW     0.406 mW     0.614 mW
Placed standard cells      60,496       63,973       63,973       64,945       64,945       61,796
Mutants caught             27 of 30,    28 of 30,    28 of 30,    28 of 30,    28 of 30,    27 of 30,
                           18 of 20     18 of 20     18 of 20     18 of 20     18 of 20     18 of 20
=========================  ===========  ===========  ===========  ===========  ===========  ===========

Every configuration gave 11,310 cycles for bench_sb_cycles and 99.06% of lines and 98.94% of
branches. The grade's mutants came out at 27 of 30 here, where its working-tree run caught 28,
since sign-off draws the mutants afresh in each run. Both are over the 85% bar.

Not run in this release: CI, which ran separately on the same commit (``.ci/run`` in a clean
clone, nine steps passed in 18 minutes at the lowest priority beside this run's builds).
