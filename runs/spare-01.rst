Spare 01: spare-cell clusters on the recovered database signed off
==================================================================

``make spare`` at commit 06b739c read the recovered database as ``make lp`` rebuilds it (final
DEF sha256 2c083b1f) and added 81 clusters of 12 spare cells in the fill's free sites, with their
tie nets routed on M2 and M3. No start cell moved, was resized or was removed, and M4 to M9 and
V3 to V9 kept every wire and via. The spare-cell final DEF is sha256 536744e7.

Mix and pitch
-------------

``scripts/spare_mix.py`` counted the combinational cells in the fan-in of the register file's,
candidate scheduler's, result stream's and pixel writer's 3,341 registers in the synthesized
netlist: 7,218 cells, of which OAI22 40.0%, INV 19.9%, OAI32 6.2%, AOI22 5.3%, NOR2 4.7% and
NAND2 3.9%. A cluster holds two OAI22x1, two INVx1, AOI22x1, NOR2x1, NAND2x1, XNOR2x1, BUFx2 and
the design's scan flop SDFHx1, all RVT, with a TIEHIx1 and a TIELOx1 of its own
(``eco/spare_mix.tsv``, and the integration notes' section on spare cells).

Targets lie on a lattice turned by 45 degrees, 16 um apart in x and y with alternate points left
out, so every place is within 16 um, Manhattan, of a point. A point gets a cluster where a
standard cell lies nearest to it, which gave 81 points; the 4 um left to the 20 um pitch lets a
cluster settle in the free sites near its point. No cell was left beyond the pitch, so no
cluster was added after the lattice.

.. code-block:: text

   spare: 12 cells a cluster
   spare: 63973 standard cells, 37708 runs of fill
   spare: 81 clusters on the lattice of 16.0 um
   spare: 81 clusters, 972 cells placed, 1056 fill cells gave way
   spare route: 61714 nets held with 1157940 shapes, 6458 nets on M1 to M3 near the clusters left free
   splice: 162 tie nets routed, 23 of 6458 free nets moved on M1 to M3
   spare fill: 0 wiring faults, 0 routing markers

``make check-spare``:

.. code-block:: text

   check-spare complete: PASS 81 clusters of 12 roles, 972 cells
   check-spare ties: PASS 2025 inputs on 162 tie nets, 810 outputs unloaded
   check-spare pitch: PASS worst 18.25 um at g_lane\[2\].u_lane.out_err\[16\]$_DFF_P_ (SDFHx1_ASAP7_75t_R) from spare_31, 63973 cells against 81 clusters, limit 20 um
   check-spare start: PASS 972 spare cells added, 1056 fill removed, 1374 fill added, 69543 cells and 68287 nets compared with the start
   check-spare area: 972 spare cells, 113.37 um^2, 1.52 % of the start's 63973 standard cells

The spare cells take 113.37 um2, 0.45% of the 25,384 um2 of rows. ``runs/spare-cells.png`` shows
them in red over the density of the design's own cells, with a yellow mark at each cluster's
centre and the memories in green.

Routing
-------

A first trial routed the ties with the router's incremental steps on the whole database. It
connected them with no marker left, but moved 60 neighbouring nets to make way, some of them
onto M4 with new V3 vias, which a metal-only change later must keep. The ties are therefore
routed in a session of their own, read from the placed DEF, in which every other net with wires
becomes special wiring that the router treats as fixed. Only nets that keep to M1 to M3 and lie
within 2 um of a cluster stay free, and they and the ties are kept to M2 and M3. The routes of
the ties and of the free nets that moved (23) are spliced into the placed DEF, which is read
again, filled and checked for opens and routing markers.

Three more trials shaped the session and the placement. With every other wire held, five spare
pins had no access point (DRT-0073), since the cells sat under held wires on M1 and M2. Leaving
the nets on M1 to M3 near the clusters free brought that to three, and places under held wires
now cost 1 um of distance each. The next trial routed, but the check after the splice found four
markers: the own M2 shapes of two SDFH flops touched a held M2 wire or came within its
end-of-line keep-out. A spare cell's own M1 and M2 shapes now keep 40 nm from held wires, and
the run above has no marker.

The database of the last stages is read from the spliced DEF, and a first build of it lacked
the layers' resistance and capacitance that the flow stores in the database. Sign-off, which
reads the DEF, was not affected, but the project's own extraction on the database was: the clock
check read a mean insertion of 359.0 ps at SS and a clock-pin slew of 58.4 ps, against 353.3 and
54.8 ps on the recovered database. The place stage now writes those values out
(``layer_rc.tcl``) and the fill stage sets them again, after which the clock check reads
353.3 ps and 54.8 ps, as on the recovered database, and the final DEF is unchanged.

Sign-off
--------

The whole sign-off run of ``signoff/cdef_search_spare.toml``, with ``--record``, took 34
minutes on 8 jobs.

.. code-block:: text

   PASS  frozen       21 of 21 items passed
           note: logic: frozen.except allows 81 changes
           note: clock_tree: frozen.except allows 81 changes
   PASS  slack        36 of 36 items passed
   PASS  structure    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        7 of 7 items passed
           note: cells_added = 972, with no bound
           note: nets_rerouted = 185, with no bound
           note: power_mw = 98.679, with no bound
           note: leakage_power_mw = 1.6025, with no bound
   figures: ... power_mw=98.679 ... setup_slack_ns=0.016725 hold_slack_ns=0.007263 ... cells_start_changed=0
   SIGNOFF PASS cdef_search_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table kept ports, pins, pin order, outline, logic, clock tree and placement against
the recovered DEF, with the spare cells as the only exception, and found no change on M4 to M9
and V3 to V9. Its notes count 81 exceptions in logic and in the clock tree, the spare flops,
which are new registers on a clock pin tied low. Sign-off counts 972 cells added and 185 nets
rerouted (162 tie nets and 23 that moved on M2 and M3), and no start cell moved, removed or
resized. The structure check took the spare cells without a setting: their outputs are
unconnected and their inputs tied.

========================  ==================  ==================
Sign-off                  Recovered (LP 01)   Spare cells
========================  ==================  ==================
Setup func SS / TT / FF   +16.7 / +152.4 /    +16.7 / +152.0 /
                          +218.0 ps           +217.9 ps
Hold func SS / TT / FF    +21.7 / +13.7 /     +21.7 / +13.7 /
                          +7.3 ps             +7.3 ps
Setup shift SS            +4,583.8 ps         +4,583.8 ps
TNS, every mode, corner   0                   0
IR drop VDD / VSS         1.19% / 1.89%       1.19% / 1.89%
Power at TT (workload)    98.68 mW            98.68 mW
Leakage at TT             1.602 mW            1.603 mW
Cells placed              63,973              64,945
Cells over the core       46.62%              46.84%
Signal wire               480,590 um          481,335 um
========================  ==================  ==================

The spare cells change sign-off's timing by under 0.4 ps at every corner, and its power at TT by
0.002 mW. The release faults of the configuration (five bad inputs of ``check-spare``, a small
clock buffer for ``spare-clock-check`` and a chain cut short for ``spare-scan-shift``) were tried
with ``--only faults`` on a copy of the configuration without the release flag, and each failed
its check (7 of 7).

Timing by path class
--------------------

Stage timing (``make lp-timing`` and ``make spare-timing``, on the updated extraction), worst
slack of each class in ps:

===========================  =================  =================
Path class                   Setup, func SS     Hold, func FF
===========================  =================  =================
Pixel memory read            +66.0 to +65.9     +210.4 to +210.7
Window to lanes              +11.4 to +11.6     +24.5 to +24.5
Direction search             +5.8 to +5.8       +7.4 to +7.4
Lane error and accumulation  +50.6 to +50.0     +26.2 to +26.2
Accumulation                 +11.3 to +11.3     +13.5 to +13.5
Memory write                 +22.7 to +22.5     +21.0 to +21.0
Input ports                  +18.4 to +18.5     +11.1 to +11.1
Output ports                 +26.3 to +26.4     +42.4 to +42.5
===========================  =================  =================

No class moves by more than 0.6 ps. The changes come from the nets that moved on M2 and M3 and
from the spare inputs on the tie nets, which load no path. Shift mode at SS keeps +4,581.4 ps of
setup, and hold in both modes at every corner is as before (+7.4 ps at FF in stage timing).
Signal wire grew from 481,200 to 481,945 um.

The direction-search endpoint after the recovery
------------------------------------------------

Run record LP 01 left open why sign-off read ``u_dir.s2_unit_sum[20]`` about 1 ps lower after
the leakage recovery (+16.7 ps) while stage timing read it unchanged. The two timers did not
report the same path. Before the recovery, sign-off's worst path to that endpoint started at
``u_dir.g_slot[4].stored[3]``, at +17.68 ps (the design's worst, +17.6 ps, was in the
accumulation). After it, the worst path starts at ``u_dir.s1_step[1]`` and passes two swapped
cells, ``_081475_`` (NAND3x1, LVT to RVT, +8.65 ps) and ``_081477_`` (FAx1, LVT to RVT,
+30.34 ps). The next cell, not swapped, is 3.74 ps slower too, since the timer passes on the
worst output slew over all of the full adder's arcs (92.9 ps, against 59.3 ps from this path's
own arc). That path fell from +58.77 to +16.72 ps. The old path gained 0.26 ps (+17.94), since
swapped side loads have less pin capacitance.

=========================  ================================  ================================
Sign-off, func SS          Kit-update ECO                    Recovered
=========================  ================================  ================================
Worst path's start         ``u_dir.g_slot[4].stored[3]``     ``u_dir.s1_step[1]``
Data arrival               1,194.6 ps                        1,200.9 ps
Capture clock              1,234.4 ps                        1,234.3 ps
Clock reconvergence        27.9 ps                           33.2 ps
Slack                      +17.68 ps                         +16.72 ps
=========================  ================================  ================================

The new path shares more of its clock with the capture flop, so most of its 6.2 ps later
arrival is taken back by 5.35 ps more clock reconvergence credit. In the router's timer, which
the recovery used, the same three paths read:

=================================  ==============  ==============
Start, router's timer, func SS     Kit-update ECO  Recovered
=================================  ==============  ==============
``u_dir.g_slot[4].stored[3]``      +5.74 ps        +5.83 ps
``u_dir.s1_step[1]``               +24.00 ps       +7.69 ps
``u_dir.g_slot[14].stored[4]``     +29.02 ps       +7.30 ps
=================================  ==============  ==============

The recovery held its 15 ps guard band on each endpoint's worst path alone
(``find_timing_paths -endpoint_path_count 1``). This endpoint's worst path was already under the
band and held no swap, so the swaps on its other paths stayed, and those paths fell under the
band while staying above the endpoint's worst. Stage timing reports one path an endpoint, so it
showed +5.8 ps before and after. Sign-off reads that path 12 ps higher than the router's timer,
and the offset differs from path to path by about 1 ps, which was enough for the
``s1_step[1]`` path to become sign-off's worst. OpenSTA on the stage's own parasitics read the
endpoint from +10.63 to +7.96 ps, with ``g_slot[14].stored[4]`` as its new worst, so the router's
unchanged reading comes from its own delay calculation and not from its extraction. The two
sign-off SPEFs differ only in cell names, and the constraints and derates are the same. The
paths were re-timed in OpenSTA on sign-off's database, SPEF and constraints, which gave +17.68 and
+16.72 ps as sign-off did, and in the router's timer on the stage's SPEF. The design review's row
LR18 records the weakness. Why the router's timer and OpenSTA differ by 5 to 7 ps on the same
parasitics, and whether other endpoints lost secondary paths in the same way, was not traced.

Own checks
----------

``make spare-checks`` passed: ``check-spare`` (above), ``spare-banned`` (0 xp33 cells in the DEF
and the netlist of 64,958 cells), the clock check at every corner and mode, the threshold share
(SLVT 8.04%, RVT 80.93% with the spare cells), the scan shift (all eight chains of 1,268 or 1,267
flops shift clean, 10,142 flops on the chains and the 81 spare flops outside them) and the reset
check. ``make check-spare-faults`` planted five bad inputs in copies of the DEF (a cluster
missing a cell, an input off its tie, an output loaded, a cluster removed, a start cell moved by
one site), and the check failed on each with its message. ``make spare-views`` wrote the views,
and ``make check-views`` passed on them.

Not checked
-----------

The placement legality of the spare cells is left to sign-off's placement check and to the
routing and DRC checks; ``check-spare`` compares connections, not wires. Clusters were placed on
a uniform lattice, with none added in the control regions. No change through a spare cell was
tried in this run.
