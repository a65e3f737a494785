Release 1.1
===========

Release 1.1 is commit f8ababe. It adds the leakage recovery on the kit-update database (run
record LP 01) as a third signed-off database, which is the current hand-off. The frozen design
and the kit-update ECO are those of release 1.0.1.

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of f8ababe placed beside the
project, with an empty ``build/`` and an empty ``HOME``. It rebuilt synthesis, the frozen layout
to GDS, the kit-update ECO and the leakage recovery, each with its own checks, then the whole
release run of each configuration, the power of all three at every corner, the recovery's
leakage target, and the three view sets with their check. It took 117 minutes on 6 layout
threads, 8 ECO threads, 4 recovery threads and 8 sign-off jobs, and exited 0.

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

   power-corners: all pass
   lp-targets: SS standard-cell leakage 27.9% below the start's, at least 25.0% asked
   check-views: all pass      (frozen, ECO and recovered views)

The lock check ran in each configuration and passed. Every own check passed
(``check_floorplan: all pass``, ``scan shift: 8 chains PASS`` on all three netlists, SLVT 11.95%,
13.41% and 8.16%, ``check-kit``, ``check-banned``, ``check-frozen``, ``check-lp`` and
``lp-banned`` PASS, ``own checks passed``, ``ECO checks passed`` and ``recovery checks passed``),
and each of the thirteen release faults failed its check:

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

Checksums of the released layouts (sha256):

==================  ==========  ==================================================================
Database            File        sha256
==================  ==========  ==================================================================
Frozen design       final DEF   48c2a4d7cb73ad679a7cec1120ff4f26a6c57fd3f9c51e193ed80cbe56c5e858
Frozen design       GDS         68fa364e76d5aad01ee8fd59a57e7180dbd6a2454afec7a826472d4339696fe7
Kit-update ECO      final DEF   c0bf071e239d3136c2f66d2968074dd41940ab4327099c3d432c2668dd7c7d0b
Kit-update ECO      GDS         92491b5d99e2c63c004170ad657dc1af9ab971976468321ce945d78716f72dba
Leakage recovery    final DEF   2c083b1f2713c175eb229367fcae8c6991463007d20df3dcc5cff18a765d3e6b
Leakage recovery    GDS         10918cf1b28bbe496abd931ea1311d145459212771f03ded29cb351124bbb0cd
==================  ==========  ==================================================================

The frozen and kit-update DEFs are those of releases 1.0 and 1.0.1, and the recovery's DEF is
that of run LP 01 in the working tree. The GDS files hold the time at which they were written, so
their checksums differ from build to build.

=======================  ==================  ==================  ==================
Figure                   Frozen design       Kit-update ECO      Leakage recovery
=======================  ==================  ==================  ==================
Setup func SS / TT / FF  +20.6 / +155.8 /    +17.6 / +171.7 /    +16.7 / +152.4 /
                         +214.7 ps           +234.0 ps           +218.0 ps
Hold func SS / TT / FF   +20.3 / +10.3 /     +21.7 / +13.7 /     +21.7 / +13.7 /
                         +6.8 ps             +7.3 ps             +7.3 ps
Setup shift SS           +4,580.6 ps         +4,583.8 ps         +4,583.8 ps
TNS, every mode, corner  0                   0                   0
IR drop VDD / VSS        1.18% / 1.86%       1.19% / 1.89%       1.19% / 1.89%
Power, TT (sign-off)     97.24 mW            98.89 mW            98.68 mW
Power, SS / TT / FF      92.83 / 97.62 /     94.36 / 99.31 /     93.92 / 99.10 /
(power-corners)          105.44 mW           107.63 mW           107.33 mW
Std-cell leakage, SS     0.454 mW            0.561 mW            0.404 mW
SLVT share               11.95%              13.41%              8.16%
=======================  ==================  ==================  ==================

These are the figures of the README's table, which match this run. CI (``.ci/run``) passed its
five steps in a clean clone of f8ababe with an empty ``HOME`` in 18 minutes.
