Counters 02: interval logic, clock leaves and the start paths beside the change
===============================================================================

Counters 01's flow with the resize stage, from the same derived patch and then from the patches
of three changes of the counters unit's RTL. Each layout was judged by ``make counters-timing``
(both modes at SS, FF and TT on the updated extraction) after ``make counters``.

=====  ==========================================================  ==========  =====================
Step   Change                                                      Setup, SS   Failing ends at SS
=====  ==========================================================  ==========  =====================
1      Resize stage and anchors (Counters 01)                      -146.5 ps   40
2      Maximum compared with ``since_last`` before the increment   -104.0 ps   25
3      ``since_last`` restarts at 1 and holds the interval itself  -140.7 ps   57
4      ``above_max`` kept edge by edge in place of the compare     -84.5 ps    30
5      Routed repair may size the new logic                        -50.2 ps    21
6      Routed repair may size start logic on missing paths         +5.8 ps     0
=====  ==========================================================  ==========  =====================

Interval maximum
----------------

The interval maximum's next state put an increment, a 32-bit magnitude compare and the
multiplexer in one cycle, which synthesis built as a chain of 20 small cells that met the clock
on its own wire estimate and missed it by 146 ps once placed. The increment came out of that
path first (step 2), then out of the interval register too, by letting ``since_last`` count the
transfer's own edge (step 3). The compare stayed a ripple chain of OAI221 and A2O1A1O1I cells,
and the placed database read -140.7 ps on it. Letting the resize stage rebuild the new logic's
cones made it worse (-187.9 ps) and was taken back, so the unit now keeps ``since_last >
interval_max`` as a flag (step 4): ``since_last`` rises by one at a time and the maximum changes
only at a transfer, so the flag sets at the edge at which the two are equal and clears at each
armed transfer. The counters' proof shows the flag equal to the compare at every edge after a
clear or reset (``make counters-formal``, four proofs, and 13 of 13 mutated copies failing it).

Clock leaves
------------

With the placement of step 2 the clock stage had filled leaves up to the fullest leaf's 41
sinks, and 20 clock pins read 60 to 68 ps of slew on placement estimates, over the 60 ps limit:

.. code-block:: text

   clock: 68.5 ps at u_counters.stall_count[1]$_SDFFE_PP0P_/CLK, over 60.0 ps
   clock: 605 clock pins on touched nets, worst slew 68.5 ps ..., 20 over the limit (placement estimate, SS)

A leaf now takes at most 6 new pins (``COUNTERS_LAYOUT_LEAF_ADDED``), and the pins left over hang
in groups of at most 12 on a BUFx8 beside a leaf (``COUNTERS_LAYOUT_LEAF_FANOUT``). The worst
clock pin then read 48.9 ps on the estimates. A buffer hung on the net above its leaf instead,
to take out the buffer's delay, overloaded a memory clock buffer's input (72.1 ps) and was
taken back.

Start paths beside the change
-----------------------------

In step 4 the deblocked wait count still missed by 84.5 ps, launched 86 ps late from a flop
behind one of those buffers, and after step 5 the worst paths were start paths of the window
reader next to the anchored wait counts (-50.2 ps from ``u_reader.data_bank[0]``), whose wires
the router had taken round the new cells. The routed repair round therefore may also size start
logic cells, but no buffer, inverter, flop, memory, clock tree or spare cell (step 6). It sized
121 start cells and moved 8, which with the 43 removed is 168 of the 64,945 start standard cells
(0.26%, against the limit of 2%).

.. code-block:: text

   counters func SS setup: worst 5.8 ps, total 0.0 ps, 0 of 22289 ends fail
   counters func FF hold: worst 7.4 ps, total 0.0 ps, 0 of 22289 ends fail
   figures: cells added: 1002 patch cells, 8 tap buffers, 24 spare cells, 31 clock buffers, 627 buffers before routing, 150 repair cells
   figures: start cells removed 43, moved 8, resized 121, turned 0
   figures: start nets routed anew 2008, removed 4, new nets 1783

The worst setup path at SS is the hand-off's own (``u_dir.g_slot[4].stored[3]`` to
``u_dir.s2_unit_sum[20]``, +5.8 ps on this tool's extraction, as on the metal-change database),
and the worst hold at FF is the hand-off's +7.4 ps. Final DEF ``af08e1af``.

What was not run
----------------

The sign-off runs on this database are in run record Counters 03. The placement picture of the
new cells is ``runs/counters-placement.png`` and the final layout's ``runs/counters-layout.png``.
