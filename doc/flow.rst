CDEF Strength Search Engine Flow Reference
==========================================

The make targets below build and check each database of the block. Every layout and ECO stage
keeps the checksums of its inputs and settings, and is redone only when their content changes.
``build/`` is best made a link to a folder outside the checkout.

Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Database
     - Build folder and results
     - Made from
   * - Frozen design
     - ``build/flow/results/asap7/cdef_search/base``
     - The frozen RTL at 909 ps on the kit as installed
   * - Kit-update ECO
     - ``.../eco``
     - The frozen database, by cell swaps and repair on the updated kit
   * - Leakage recovery
     - ``.../lp``
     - The ECO's database, by threshold swaps
   * - Spare cells
     - ``.../spare``
     - The recovered database, with 81 spare clusters
   * - Metal change
     - ``.../metal``
     - The spare-cell database, by five spare cells and 16 rerouted nets
   * - Performance counters
     - ``.../counters``
     - The metal-change database, by an all-layer change from the counters copy's synthesis
   * - Error clear change
     - ``.../error_clear``, and the same folder under the grade's and the derivative's results
     - The metal-change database, the grade's and the derivative's spare-cell databases, by spare
       cells and rerouted nets
   * - 1.2 GHz grade
     - ``build/fast/flow/results/asap7/cdef_search/base``, and ``.../spare`` for its final
       database with spare clusters
     - The frozen RTL with the metal change's patches, at 833 ps on the updated kit
   * - Compact derivative
     - ``build/compact/flow/results/asap7/cdef_search/base``, and ``.../spare`` for its final
       database with spare clusters
     - The frozen RTL with the metal change's patches, at 909 ps on the updated kit in a
       rectangular outline

Frozen design
-------------

``synth`` synthesizes the RTL into ``build/synth``, and ``equiv`` proves the netlist equal to
it. The layout stages are ``floorplan``, ``place``, ``cts``, ``route``, ``final``,
``final-def`` and ``gds``. ``timing-STAGE`` times a stage in both modes at SS, FF and TT
(``STAGE`` is ``cts``, ``grt``, ``route`` or ``final``), ``placed-timing`` times the placement at
SS, and ``eco-fix`` runs an ECO round on the routed database by hand. ``check-floorplan`` holds
the placement and the flow's settings to the floorplan and scan targets, ``equiv-placed`` proves
the placed scan netlist equal to the RTL, and ``early`` runs sign-off's early check on the placed
DEF. ``own-checks`` runs the floorplan check, the scan shift simulation (``scan-shift``), the
four-state reset check (``reset-x``), the clock tree figures and clock-pin slew
(``clock-check``) and the SLVT share (``vt-share``). ``bumps`` writes the committed feed points,
``drop-map`` the drop maps of the last whole run and ``views`` the hand-off views in
``build/flow/views``.

Kit-update ECO
--------------

``eco-kit`` writes the updated cell list, layer RC and extraction rules into ``build/eco/kit``,
and ``check-kit`` compares them with the kit's files. ``eco`` makes the swaps, the repair, the
final DEF and GDS. ``eco-timing-frozen``, ``eco-timing-before`` and ``eco-timing-after`` time the
databases by path class, ``eco-checks`` runs the ECO's own checks and ``eco-views`` writes its
views.

Leakage recovery
----------------

``check-footprints`` holds the threshold swaps to like footprints, ``lp`` makes the swaps, the
final DEF and GDS, ``lp-timing`` times the result, ``check-lp`` and ``lp-checks`` run the own
checks, ``lp-targets`` holds the leakage target, ``lp-picture`` draws the threshold map and
``lp-views`` writes the views.

Spare cells
-----------

``spare`` places the clusters, routes their ties, splices the routes and fills again, then
writes the final DEF and GDS. ``spare-timing``, ``check-spare``, ``spare-checks``,
``spare-places`` (the cluster centres in ``doc/spare_clusters.tsv``), ``spare-picture`` and
``spare-views`` follow the same pattern.

Metal change
------------

``metal-sources`` applies the patches in ``eco/metal`` to copies in ``build/metal/src``,
``metal-synth`` and ``metal-equiv`` synthesize and prove the patched RTL, and ``metal-added``
lists the registers against the frozen netlist. ``metal`` connects the spare cells, routes the
touched nets, splices them and checks the result. ``metal-timing``, ``metal-paths`` (the new
paths), ``metal-layers`` (the masks re-cut), ``check-metal``, ``metal-checks``,
``metal-picture`` and ``metal-views`` follow.

Performance counters
--------------------

``counters-sources`` applies the metal change's patches and then those in ``eco/counters`` to
copies in ``build/counters/src``. ``counters-synth`` synthesizes the copy without xp33 cells,
``counters-equiv`` proves it equal to the copy, ``counters-added`` lists the registers against the
metal change's netlist, and ``counters-derive`` writes the patch to the metal-change netlist
(``build/counters/patch.json``). ``counters`` runs the stages on the metal-change database:
insert, place, spares, scan, clock, resize, route, repair and final, each in
``.../counters/counters_N_STAGE.odb``, then the GDS and the changed-cell figures.
``counters-placed-timing`` and ``counters-picture`` judge the placement before routing,
``counters-timing`` times both modes at SS, FF and TT, and ``counters-layout-picture`` draws the
final layout with the new cells. ``counters-checks`` runs the own checks (``check-counters``, no
banned cell, the final netlist's equivalence, the extra bench, the proofs, the masks re-cut and
the frozen design's clock, threshold, scan and reset checks), ``counters-formal-faults`` and
``counters-top-bench`` the proofs' fault copies and the top-of-range bench, and
``signoff-counters`` the whole sign-off run. ``COUNTERS_LAYOUT_VARIANT`` keeps a trial's results
apart from the default's.

Error clear change
------------------

``error-clear-sources`` applies the metal change's patches and then those in
``eco/error_clear`` to copies in ``build/error_clear/src``. ``error-clear-synth`` synthesizes the
copy with the database's own settings, ``error-clear-equiv`` proves it equal to the copy and
``error-clear-added`` lists the registers against the database's own synthesis. ``error-clear``
connects the spare cells of the change table (``eco/error_clear/change.tsv``), routes the touched
nets on M2 to M6, splices them and checks the result, then writes the final files and the GDS.
``error-clear-timing`` times both modes at SS, FF and TT with the shift mode's SDC that times
``scan_en`` (``constraints/error_clear/shift.sdc``), ``error-clear-layers`` lists the masks cut
again, ``error-clear-check`` checks the change with the metal change before it, and
``error-clear-checks`` runs it with the frozen design's clock, threshold, scan and reset checks.
``error-clear-check-faults`` shows the change check failing on bad copies, ``error-clear-views``
and ``error-clear-check-views`` write and read back the views, ``error-clear-picture`` draws the
change and ``signoff-error-clear`` runs the whole sign-off. With the prefix ``fast-`` or
``compact-`` the same targets run on the grade's or the derivative's spare-cell database with its
own change table. ``error-clear-power-corners`` measures the three databases at SS, TT and FF.
``error-clear-bench`` runs the bench's stream_errors run, which ends with the ERROR clear cases,
and its workload run on the copy. ``error-clear-bench-faults`` runs the first on a copy without
the RTL mend, which must fail, and the workload run on copies whose refinement turnaround is six
and seven cycles, of which the second must fail.

1.2 GHz grade
-------------

``fast-sources`` applies the metal change's patches, and any of the grade's own, to copies in
``build/fast/src``. Any target of the frozen design runs on the grade with the prefix ``fast-``,
in the grade's build folder and with its settings: the constraints in ``constraints/fast``, the
settings file ``fast/config.mk``, the updated kit's layer RC and extraction rules through a copy
of the platform folder (``build/fast/platform``), every xp33 cell banned, and an ECO round on
the routed database that repairs setup to 15 ps and hold to 5 ps. For example ``fast-synth``,
``fast-place``, ``fast-placed-timing``, ``fast-timing-route`` and ``fast-equiv``.
``fast-spare`` builds the grade to its final database with spare clusters and its GDS.

``fast-checks`` runs the grade's own checks, ``fast-start-timing`` times the metal-change
database at 833 ps by path class and ``fast-class-timing`` the grade's final database,
``fast-power-corners`` measures its power at SS, TT and FF, and ``fast-views`` and
``fast-check-views`` write and read back its views.

Compact derivative
------------------

``compact-sources`` applies the metal change's patches to copies in ``build/compact/src``. Any
target of the frozen design runs on the derivative with the prefix ``compact-``, in its build
folder and with its settings: the 1.1 GHz constraints, the settings file ``compact/config.mk``
with the derivative's outline, pin, memory and clock tree scripts, the updated kit through a copy
of the platform folder (``build/compact/platform``), every xp33 cell banned, and an ECO round on
the routed database that repairs setup to 15 ps and hold to 5 ps. For example
``compact-synth``, ``compact-place``, ``compact-placed-timing``, ``compact-drop-estimate``,
``compact-congestion-picture``, ``compact-timing-grt`` and ``compact-equiv``. ``compact-spare``
builds it to its final database with spare clusters and its GDS.

``compact-checks`` runs the derivative's own checks, ``compact-class-timing`` times its final
database by path class at 909 ps and ``compact-handoff-timing`` the metal-change database in the
same way, ``compact-power-corners`` measures its power at SS, TT and FF, ``compact-bumps``
writes its feed points, ``compact-views`` and ``compact-check-views`` write and read back its
views, and ``compact-check-views-faults`` shows the view check failing on bad copies of them.
``congestion-picture`` (with any prefix) draws the use of the routing tracks in a global route
of the clock tree's database.

Checks and bad inputs
---------------------

``check-views`` reads a set of views back (``VIEWS_DIR``). ``check-views-faults``,
``check-kit-faults``, ``eco-check-faults``, ``power-corners-faults``, ``check-footprints-faults``,
``check-spare-faults`` and ``check-metal-faults`` show the checks failing on bad inputs, and the
``fault-*`` targets make the bad inputs that the sign-off configurations plant, in a copy only.
``extra-bench-metal``, ``extra-bench-fast`` and ``extra-bench-compact`` run the extra bench on the
metal-change, grade and derivative copies of the RTL.

Threads
-------

The layout runs on 6 threads (``FLOW_THREADS``), the ECO and the spare cells on 8
(``ECO_THREADS``, ``SPARE_THREADS``), the recovery on 4 (``LP_THREADS``) and the metal change on
8 (``METAL_THREADS``), and the grade's and the derivative's layouts on 8 (``FAST_THREADS``,
``COMPACT_THREADS``), as the recorded runs did.
