Release 1.0.1
=============

Release 1.0.1 is commit f040123. It changes no design file against release 1.0: the RTL,
constraints, floorplan, grid, clock tree and both final DEFs stay as they were. It gives SDC
views that read without the sign-off installation, a GDS on the kit's layers only, and the power
of both databases at every corner.

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of f040123 placed beside the
project, with an empty ``build/`` and an empty ``HOME``. It rebuilt synthesis, the frozen layout
to GDS, its own checks, the kit-update ECO to GDS and its own checks, the whole release run of
each configuration, the power at every corner, and both view sets with their check. It took 85
minutes on 6 layout threads, 8 ECO threads and 8 sign-off jobs, and exited 0.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS cdef_search: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       6 of 6 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS cdef_search_eco: 31 passed; not applicable: antenna, rebuilt, levels

   frozen TT: total 97.62 mW against sign-off's 97.24 mW (+0.39%)
   eco TT: total 99.31 mW against sign-off's 98.89 mW (+0.43%)
   power-corners: all pass
   check-views: all pass                  (build/flow/views)
   check-views: all pass                  (build/flow/views_eco)

With the clone beside the project, the lock check ran, and the project's copies of the locked
limits and testbench equal the locked files. Every own check passed (``check_floorplan: all
pass``, ``scan shift: 8 chains PASS`` on both netlists, SLVT 11.95% and 13.41%, ``check-kit``,
``check-banned`` and ``check-frozen`` PASS, ``own checks passed`` and ``ECO checks passed``), and
each of the nine release faults failed its check:

.. code-block:: text

   slvt_heavy            the command exited with 2 and printed 'against 32%, FAIL'
   reset_undriven        the command exited with 2 and printed 'FAIL'
   memory_turned         the command exited with 2 and printed 'FAIL'
   chain_cut_short       the command exited with 2 and printed 'chains wrong'
   clock_buffer_small    the command exited with 2 and printed 'clock pins over the slew limit'
   cells_moved           the command exited with 2 and printed 'of the cells changed beyond the swaps, over'
   frozen_cells_kept     the command exited with 2 and printed '24883 banned cells in the layout'
   rules_scaled_wrongly  the command exited with 2 and printed 'check-kit: 0 layer RC'
   memory_and_pin_moved  the command exited with 2 and printed 'macro u_dbk_a0.u_mem'

Checksums of the released layouts (sha256):

=================  ==========  ==================================================================
Database           File        sha256
=================  ==========  ==================================================================
Frozen design      final DEF   48c2a4d7cb73ad679a7cec1120ff4f26a6c57fd3f9c51e193ed80cbe56c5e858
Frozen design      GDS         3fe054edc0bbe83e763a44fb4821b57feba595ee8ccf8d65e01563c7c081e2e9
Kit-update ECO     final DEF   c0bf071e239d3136c2f66d2968074dd41940ab4327099c3d432c2668dd7c7d0b
Kit-update ECO     GDS         f96b20fb02d8f97ff2f1bc46b1d19c775bcbb75c7043ddabb945052b6d63cc00
=================  ==========  ==================================================================

Both final DEFs are those of release 1.0. The GDS of each is new: the merge now leaves out the
DEF's placement blockages, so the notch's blockage no longer comes out on layer 31/0, and both
configurations were signed off again on it. The GDS files hold the time at which they were
written, so their checksums differ from build to build.

====================================  =====================  =====================
Figure                                Frozen design          Kit-update ECO
====================================  =====================  =====================
Setup, func SS / TT / FF              +20.6 / +155.8 /       +17.6 / +171.7 /
                                      +214.7 ps              +234.0 ps
Hold, func SS / TT / FF               +20.3 / +10.3 /        +21.7 / +13.7 /
                                      +6.8 ps                +7.3 ps
Setup, shift SS                       +4,580.6 ps            +4,583.8 ps
TNS, every mode and corner            0                      0
IR drop VDD / VSS                     1.18% / 1.86%          1.19% / 1.89%
Power (TT workload, sign-off)         97.2 mW                98.9 mW
Standard cells, taps and fill aside   60,496                 63,973
Wire length                           473,732 um             480,590 um
====================================  =====================  =====================

Power at every corner
---------------------

``make power-corners`` extracted each database at each corner with its own rules and timed it
with the activity of its sign-off run of ``test=workload``, which annotated every pin (240,862
and 250,098). The memories have a typical-only view, which serves every corner, so their
figures at SS and FF are estimates. The total adds the memories' stated power (33.6 mW), as
sign-off's power figure does.

==========================  =======  =======  =======  =======  =======  =======
Group, mW                   Frozen                     ECO
--------------------------  -------------------------  -------------------------
\                           SS       TT       FF       SS       TT       FF
==========================  =======  =======  =======  =======  =======  =======
Memories, typical view      37.45    37.45    37.45    37.48    37.48    37.49
Memories, stated            33.60    33.60    33.60    33.60    33.60    33.60
Clock network               4.85     6.07     8.06     4.94     6.18     8.19
Registers                   10.11    12.50    15.98    10.26    12.69    16.22
Other logic                 6.83     8.00     10.36    8.08     9.36     12.14
Total                       92.83    97.62    105.44   94.36    99.31    107.63
Internal                    48.74    51.63    56.54    49.24    52.12    57.21
Switching                   8.49     10.79    13.72    9.41     11.97    15.23
Leakage                     2.00     1.61     1.59     2.11     1.63     1.60
Standard-cell leakage       0.454    0.064    0.041    0.561    0.080    0.051
==========================  =======  =======  =======  =======  =======  =======

Internal, switching and leakage leave out the stated memory power. These are the "before"
figures of the leakage recovery.

Views
-----

``make views`` and ``make eco-views`` wrote both view sets, with an SDC view for each mode and
corner. ``make check-views`` passed on both: each SDC view read alone in a plain timer session,
every port with its delay, and port slacks within 0.005 ps of the mode constraints at SS, TT
and FF, with 20 unconnected or constant ports left out; and each GDS draws on 42 layers, each
named by the kit's layer map or the flow's stream map. On the release 1.0 views the check
failed, on the per-corner SDC files that they lack and on layer 31/0. In the working tree,
``make check-views-faults`` passed the reference copy and failed all 14 bad copies, among them a
view that sources the sign-off installation, a view without the delay of ``dbk_ready``, a
budget 5 ps off (123 port slacks apart) and a shape on layer 31/0.

Not run in the release: ``make check-views-faults`` and ``make power-corners-faults``, which
were run in the working tree. CI (``.ci/run``) passed its five steps in a clean clone of b5fdaf4,
which records this release, with an empty ``HOME`` in 17 minutes.
