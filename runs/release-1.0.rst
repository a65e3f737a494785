Release 1.0
===========

Release 1.0 is commit 47eb951. ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of it,
with an empty ``build/`` and an empty ``HOME``, and rebuilt synthesis, the frozen layout to GDS,
its own checks, the kit-update ECO to GDS and its own checks, and then the whole release run of
each configuration. It took 75 minutes (4,520 s) on 6 layout threads, 8 ECO threads and 8
sign-off jobs, and exited 0.

.. code-block:: text

   PASS  faults       5 of 5 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  frozen       6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone lay outside the project's parent folder, so sign-off found no lock to compare and
gave lock N/A. In the working tree, ``signoff lock`` passed on the same locked limits. Every own
check passed (``check_floorplan: all pass``, ``scan shift: 8 chains PASS``, SLVT 11.95% and 13.41%,
``check-kit``, ``check-banned`` and ``check-frozen`` PASS, ``own checks passed`` and ``ECO checks
passed``), and each of the nine release faults failed its check as it must:

.. code-block:: text

   slvt_heavy pass the command exited with 2 and printed 'against 32%, FAIL'
   memory_turned pass the command exited with 2 and printed 'FAIL'
   chain_cut_short pass the command exited with 2 and printed 'chains wrong'
   reset_undriven pass the command exited with 2 and printed 'FAIL'
   clock_buffer_small pass the command exited with 2 and printed 'clock pins over the slew limit'
   rules_scaled_wrongly pass the command exited with 2 and printed 'check-kit: 0 layer RC'
   frozen_cells_kept pass the command exited with 2 and printed '24883 banned cells in the layout'
   cells_moved pass the command exited with 2 and printed 'of the cells changed beyond the swaps, over'
   memory_and_pin_moved pass the command exited with 2 and printed 'macro u_dbk_a0.u_mem'

Checksums of the released layouts (sha256):

=================  ==========  ==================================================================
Database           File        sha256
=================  ==========  ==================================================================
Frozen design      final DEF   48c2a4d7cb73ad679a7cec1120ff4f26a6c57fd3f9c51e193ed80cbe56c5e858
Frozen design      GDS         e11ddbae93689496fd5f18630b6be7299624405b7a4c6e1f94e923d68c80d852
Kit-update ECO     final DEF   c0bf071e239d3136c2f66d2968074dd41940ab4327099c3d432c2668dd7c7d0b
Kit-update ECO     GDS         06e627dfceb6635cf0a86210ee8cffba75b4f2d07e6a034dc4923a83d9256476
=================  ==========  ==================================================================

Both final DEFs are the same as those of the working tree, on which ECO 02 was signed off. The
GDS files hold the time at which they were written, so their checksums differ from build to
build, and the DEFs that they are streamed from are the ones to compare.

====================================  =====================  =====================
Figure                                Frozen design          Kit-update ECO
====================================  =====================  =====================
Setup, func SS / TT / FF              +20.6 / +155.8 /       +17.6 / +171.7 /
                                      +214.7 ps              +234.0 ps
Hold, func SS / TT / FF               +20.3 / +10.3 /        +21.7 / +13.7 /
                                      +6.8 ps                +7.3 ps
TNS, every mode and corner            0                      0
IR drop VDD / VSS                     1.18% / 1.86%          1.19% / 1.89%
Power (TT workload)                   97.2 mW                98.9 mW
Standard cells, taps and fill aside   60,496                 63,973
Wire length                           473,732 um             480,590 um
xp33 instances                        24,883                 0
====================================  =====================  =====================

These are the figures of the README's table, which match this run. The ECO's changes against
the frozen run are those of ECO 02: 3,477 cells added, none removed, 25,735 resized and 4,493
moved (29,799 cells, 49.3% of the frozen 60,496), and 2,152 (3.6%) beyond the swaps and their
inverters. CI (``.ci/run``) passed its five steps in clean clones with an empty ``HOME``, of commit 3bd168d
in 19 minutes and of commit ab897a4, after the release, in 15 minutes.
