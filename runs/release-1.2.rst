Release 1.2
===========

Release 1.2 is commit 00fd86d. It adds the spare cells on the recovered database (run record
Spare 01) as a fourth signed-off database, which is the current hand-off. The frozen design, the
kit-update ECO and the leakage recovery are those of release 1.1.

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of 00fd86d placed beside the
project, with an empty ``build/`` and an empty ``HOME``. It rebuilt synthesis, the frozen layout
to GDS, the kit-update ECO, the leakage recovery and the spare cells, each with its own checks,
then the whole release run of each configuration, the power of all four at every corner, the
recovery's leakage target, and the four view sets with their check. It took 144 minutes on 6
layout threads, 8 ECO and spare-cell threads, 4 recovery threads and 8 sign-off jobs, and exited
0.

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

   power-corners: all pass
   lp-targets: SS standard-cell leakage 27.9% below the start's, at least 25.0% asked
   check-views: all pass      (frozen, ECO, recovered and spare-cell views)

The lock check ran in each configuration and passed. Every own check passed
(``check_floorplan: all pass``, ``scan shift: 8 chains PASS`` on all four netlists, SLVT 11.95%,
13.41%, 8.16% and 8.04%, ``check-kit``, ``check-banned``, ``check-frozen``, ``check-lp``,
``lp-banned``, ``check-spare`` and ``spare-banned`` PASS, ``own checks passed``, ``ECO checks
passed``, ``recovery checks passed`` and ``spare-cell checks passed``). The scan check counted
10,142 flops on the chains in every database, and the 81 spare flops outside them in the
spare-cell database. Each of the twenty release faults failed its check:

.. code-block:: text

   slvt_heavy                    the command exited with 2 and printed 'against 32%, FAIL'
   memory_turned                 the command exited with 2 and printed 'FAIL'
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
   spare_cluster_incomplete      the command exited with 2 and printed 'partial clusters'
   spare_start_cell_moved        the command exited with 2 and printed 'cells moved'
   spare_input_untied            the command exited with 2 and printed 'spare inputs not on their tie net'
   spare_output_loaded           the command exited with 2 and printed 'spare outputs loaded'
   spare_cluster_missing         the command exited with 2 and printed 'cells beyond 20 um of a complete cluster'
   spare_clock_buffer_small      the command exited with 2 and printed 'clock pins over the slew limit'
   spare_chain_cut_short         the command exited with 2 and printed 'chains wrong'

Checksums of the released layouts (sha256):

==================  ==========  ==================================================================
Database            File        sha256
==================  ==========  ==================================================================
Frozen design       final DEF   48c2a4d7cb73ad679a7cec1120ff4f26a6c57fd3f9c51e193ed80cbe56c5e858
Frozen design       GDS         cf06bfc7adf09647f06130d6ad174ef031f2d6335004329bcbb96be7d26f8029
Kit-update ECO      final DEF   c0bf071e239d3136c2f66d2968074dd41940ab4327099c3d432c2668dd7c7d0b
Kit-update ECO      GDS         0610466c4c003d779ec5b0b8d35917ab4c4e4bea2c47bee85d237563146dab84
Leakage recovery    final DEF   2c083b1f2713c175eb229367fcae8c6991463007d20df3dcc5cff18a765d3e6b
Leakage recovery    GDS         f92d1be7ddd16eec312bb789d77bf183b050831f9dfa2bf11a0af1727085ad48
Spare cells         final DEF   536744e776f5cefd92a32d48f5e46279020486ba683b85f3266006af82306261
Spare cells         GDS         3978d206ac2fc8e7ed548d6a1e0eb03893d7886fb27c25be8f834347a739618f
==================  ==========  ==================================================================

The frozen, kit-update and recovered DEFs are those of release 1.1, and the spare-cell DEF is
that of run Spare 01 in the working tree. The GDS files hold the time at which they were
written, so their checksums differ from build to build.

=======================  ==================  ==================  ==================  ==================
Figure                   Frozen design       Kit-update ECO      Leakage recovery    Spare cells
=======================  ==================  ==================  ==================  ==================
Setup func SS / TT / FF  +20.6 / +155.8 /    +17.6 / +171.7 /    +16.7 / +152.4 /    +16.7 / +152.0 /
                         +214.7 ps           +234.0 ps           +218.0 ps           +217.9 ps
Hold func SS / TT / FF   +20.3 / +10.3 /     +21.7 / +13.7 /     +21.7 / +13.7 /     +21.7 / +13.7 /
                         +6.8 ps             +7.3 ps             +7.3 ps             +7.3 ps
Setup shift SS           +4,580.6 ps         +4,583.8 ps         +4,583.8 ps         +4,583.8 ps
TNS, every mode, corner  0                   0                   0                   0
IR drop VDD / VSS        1.18% / 1.86%       1.19% / 1.89%       1.19% / 1.89%       1.19% / 1.89%
Power, TT (sign-off)     97.24 mW            98.89 mW            98.68 mW            98.68 mW
Power, SS / TT / FF      92.83 / 97.62 /     94.36 / 99.31 /     93.92 / 99.10 /     93.92 / 99.10 /
(power-corners)          105.44 mW           107.63 mW           107.33 mW           107.33 mW
Std-cell leakage, SS     0.454 mW            0.561 mW            0.404 mW            0.406 mW
Standard cells placed    60,496              63,973              63,973              64,945
SLVT share               11.95%              13.41%              8.16%               8.04%
=======================  ==================  ==================  ==================  ==================

These are the figures of the README's tables, which match this run. CI (``.ci/run``) passed its
five steps in a clean clone of 00fd86d with an empty ``HOME`` and an empty ``build/`` in 16
minutes (945 s). The commits after 00fd86d change the documents, a comment and an unused
variable of the spare cells' placement script, and move the walk over a net's wire shapes,
which the placement and routing scripts both had, into one shared file (``eco/wires.tcl``).
With them ``make spare`` rebuilt every stage output unchanged and the same final DEF
(536744e7).
