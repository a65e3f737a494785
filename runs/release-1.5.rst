Release 1.5
===========

Release 1.5 is commit 5d37f5b. It adds the compact derivative (run records Compact 01 to
Compact 03), the same engine with header bit 45 at 1.1 GHz on the updated kit, laid out anew in a
plain 1.2:1 rectangle of 38,453 um2 with a pin plan of its own. The frozen design, the
kit-update ECO, the leakage recovery, the spare cells, the metal change and the 1.2 GHz grade
are those of release 1.4, and the metal-change database stays the current hand-off of the
1.1 GHz design.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` ran in a fresh clone of 5d37f5b placed
beside the project, with an empty ``build/`` and an empty ``HOME``. It rebuilt synthesis, the
frozen layout to GDS, the kit-update ECO, the leakage recovery, the spare cells, the metal change,
the grade and the derivative, each from its own synthesis where it has one and with its own
checks, then the whole release run of each of the seven configurations, the power of all seven at
every corner, the recovery's leakage target, and the seven view sets with their check. It took
239 minutes on 6 layout threads (8 for the grade and the derivative), 8 ECO, spare-cell and
metal-change threads, 4 recovery threads and 14 sign-off jobs, and exited 0. The builds and own
checks took 25 minutes, and the seven sign-off runs 23, 22, 21, 26, 37, 37 and 33 minutes.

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

   PASS  frozen       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search_compact: 31 passed; not applicable: antenna, rebuilt, levels

   power-corners: all pass      (three times: the five 1.1 GHz databases, the grade, the derivative)
   lp-targets: SS standard-cell leakage 27.9% below the start's, at least 25.0% asked
   check-views: all pass      (frozen, ECO, recovered, spare-cell, metal-change, grade and derivative views)

The lock check ran in each configuration and passed, with the locked model, testbench and metal
patches and the derivative's limits. Every own check passed (``own checks passed``,
``ECO checks passed``, ``recovery checks passed``, ``spare-cell checks passed``,
``metal-change checks passed``, ``grade checks passed`` and ``derivative checks passed``), the
extra bench among them on the metal-change, grade and derivative copies. The derivative's
frozen table kept its ports against the metal-change DEF. Each of the forty-three release faults
failed its check:

.. code-block:: text

   slvt_heavy                        the command exited with 2 and printed 'against 32%, FAIL'
   memory_turned                     the command exited with 2 and printed 'FAIL'
   chain_cut_short                   the command exited with 2 and printed 'chains wrong'
   reset_undriven                    the command exited with 2 and printed 'FAIL'
   clock_buffer_small                the command exited with 2 and printed 'clock pins over the slew limit'
   rules_scaled_wrongly              the command exited with 2 and printed 'check-kit: 0 layer RC'
   frozen_cells_kept                 the command exited with 2 and printed '24883 banned cells in the layout'
   memory_and_pin_moved              the command exited with 2 and printed 'macro u_dbk_a0.u_mem'
   cells_moved                       the command exited with 2 and printed 'of the cells changed beyond the swaps, over'
   recovered_banned_cells            the command exited with 2 and printed '24883 banned cells in the layout'
   recovered_chain_cut_short         the command exited with 2 and printed 'chains wrong'
   recovered_cells_moved             the command exited with 2 and printed 'cells moved'
   recovered_clock_buffer_small      the command exited with 2 and printed 'clock pins over the slew limit'
   spare_input_untied                the command exited with 2 and printed 'spare inputs not on their tie net'
   spare_cluster_incomplete          the command exited with 2 and printed 'partial clusters'
   spare_start_cell_moved            the command exited with 2 and printed 'cells moved'
   spare_output_loaded               the command exited with 2 and printed 'spare outputs loaded'
   spare_cluster_missing             the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   spare_clock_buffer_small          the command exited with 2 and printed 'clock pins over the slew limit'
   spare_chain_cut_short             the command exited with 2 and printed 'chains wrong'
   metal_clock_buffer_small          the command exited with 2 and printed 'clock pins over the slew limit'
   metal_cell_moved                  the command exited with 2 and printed 'check-metal start: FAIL'
   metal_clock_tied                  the command exited with 2 and printed 'check-metal clock: FAIL'
   metal_input_untied                the command exited with 2 and printed 'check-metal ties: FAIL'
   metal_chain_unstitched            the command exited with 2 and printed 'check-metal chain: FAIL'
   metal_chain_cut_short             the command exited with 2 and printed 'chains wrong'
   fast_slvt_heavy                   the command exited with 2 and printed 'against 32%, FAIL'
   fast_memory_turned                the command exited with 2 and printed 'FAIL'
   fast_frozen_cells_kept            the command exited with 2 and printed '24883 banned cells in the layout'
   extra_bench_commit_kept           the command exited with 2 and printed 'EXTRA FAIL'
   fast_reset_undriven               the command exited with 2 and printed 'FAIL'
   fast_spare_cluster_missing        the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   fast_clock_buffer_small           the command exited with 2 and printed 'clock pins over the slew limit'
   fast_chain_cut_short              the command exited with 2 and printed 'chains wrong'
   compact_pin_on_top                the command exited with 2 and printed 'on the top edge, where no pin may stand'
   compact_memory_turned             the command exited with 2 and printed 'is turned'
   compact_extra_bench_commit_kept   the command exited with 2 and printed 'EXTRA FAIL'
   compact_slvt_heavy                the command exited with 2 and printed 'against 32%, FAIL'
   compact_frozen_cells_kept         the command exited with 2 and printed '24883 banned cells in the layout'
   compact_reset_undriven            the command exited with 2 and printed 'FAIL'
   compact_spare_cluster_missing     the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   compact_clock_buffer_small        the command exited with 2 and printed 'clock pins over the slew limit'
   compact_chain_cut_short           the command exited with 2 and printed 'chains wrong'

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
Compact derivative  final DEF   f6f7a38a6ef762d4824dbeedccd04c521ff4ea6712f780dccdc6901364c855fc
Compact derivative  GDS         8eadd9998553a76f07a3374b261e04782872a56b8d3267f8b0c80f730319e6f5
==================  ==========  ==================================================================

The six earlier DEFs and GDS files are those of release 1.4. The derivative's DEF and GDS equal
those of the working tree's build (run record Compact 03).

=========================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Figure                     Frozen       ECO          Recovered    Spare cells  Metal        Grade        Compact
=========================  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Period                     909 ps       909 ps       909 ps       909 ps       909 ps       833 ps       909 ps
Setup func SS              +20.6 ps     +17.6 ps     +16.7 ps     +16.7 ps     +16.7 ps     +17.8 ps     +22.4 ps
Setup func TT / FF         +155.8 /     +171.7 /     +152.4 /     +152.0 /     +152.3 /     +118.8 /     +154.4 /
                           +214.7 ps    +234.0 ps    +218.0 ps    +217.9 ps    +217.9 ps    +172.3 ps    +219.8 ps
Hold func SS / TT / FF     +20.3 /      +21.7 /      +21.7 /      +21.7 /      +21.7 /      +23.8 /      +23.3 /
                           +10.3 /      +13.7 /      +13.7 /      +13.7 /      +13.7 /      +13.5 /      +14.0 /
                           +6.8 ps      +7.3 ps      +7.3 ps      +7.3 ps      +7.3 ps      +8.2 ps      +7.8 ps
Setup shift SS             +4,580.6 ps  +4,583.8 ps  +4,583.8 ps  +4,583.8 ps  +4,583.8 ps  +4,602.8 ps  +4,563.5 ps
IR drop, worst rail        1.86%        1.89%        1.89%        1.89%        1.89%        2.08%        1.87%
Power TT, sign-off         97.24 mW     98.89 mW     98.68 mW     98.68 mW     98.68 mW     108.02 mW    98.83 mW
Power SS / TT / FF         92.83 /      94.36 /      93.92 /      93.92 /      93.92 /      103.13 /     94.29 /
                           97.62 /      99.31 /      99.10 /      99.10 /      99.10 /      108.48 /     99.24 /
                           105.44 mW    107.63 mW    107.33 mW    107.33 mW    107.33 mW    117.67 mW    107.55 mW
Leakage SS, std cells      0.454 mW     0.561 mW     0.404 mW     0.406 mW     0.406 mW     0.614 mW     0.512 mW
Placed standard cells      60,496       63,973       63,973       64,945       64,945       61,796       62,070
Die area                   53,776 um2   53,776 um2   53,776 um2   53,776 um2   53,776 um2   53,776 um2   38,453 um2
Mutants caught             28 of 30,    28 of 30,    28 of 30,    27 of 30,    27 of 30,    28 of 30,    28 of 30,
                           18 of 20     18 of 20     18 of 20     18 of 20     18 of 20     18 of 20     18 of 20
=========================  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Every configuration gave 11,310 cycles for bench_sb_cycles and 99.06% of lines and 98.94% of
branches. Sign-off draws the mutants afresh in each run, so some counts differ from release 1.4
and from the run records (the derivative caught 27 of 30 in Compact 03 and 28 here), all over
the 85% and 70% bars.

Not run in this release: CI, which ran separately on 7923cc8, whose code is that of this commit
(``.ci/run`` in a clean clone, 13 steps passed in 18 minutes at the lowest priority beside this
run's builds).
