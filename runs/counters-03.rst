Counters 03: the patch with proofs, port buffers, and the first whole sign-off run
==================================================================================

Counters 02's flow with four changes, rebuilt by ``make counters`` from the committed files and
taken through a whole sign-off run (``signoff run`` on ``signoff/cdef_search_counters.toml``,
8 jobs, without the release faults) and the own checks.

- The derivation proves each start net that it reuses. Without the proofs, on the database
  of Counters 02, sign-off's RTL comparison found 14 registers whose next state differed from
  the RTL, all of them RES_STALL bits: a start net that was 0 in every random pattern stood in
  for the count's compare with all ones. The patch is now 1,004 cells, with 18 start nets
  reused after a proof.
- An output port keeps its output buffer, whose input moves to the new logic, in place of the
  port itself (sign-off's electrical check had found the 32 ``axil_rdata`` ports driven by logic
  with no buffer between). Only 11 start cells are removed.
- A leaf of the scan enable's tree takes at most four new enable pins. With the leaves filled
  to 45 loads, 31 start flops' scan enables read 331.4 ps of slew at SS, over the 320 ps limit.
- The routed repair aims at +6 ps on the flow's extraction, the hand-off's own worst, and may
  size start logic on paths that miss.

Layout
------

.. code-block:: text

   insert: 32 endpoints moved (32 through the output buffer of their port), 11 cells removed
   route: 0 nets without wires, 0 wiring faults, 0 router violations
   figures: cells added: 1001 patch cells, 5 tap buffers, 24 spare cells, 31 clock buffers, 597 buffers before routing, 275 repair cells
   figures: start cells removed 11, moved 189, resized 369, turned 6
   figures: start nets routed anew 2844, removed 4, new nets 1906
   counters func SS setup: worst 6.2 ps, total 0.0 ps, 0 of 22289 ends fail
   counters func FF hold: worst 7.4 ps, total 0.0 ps, 0 of 22289 ends fail

Final DEF ``17ec9eac``. ``check-counters`` passed every check: the die, rows and 465 pins, the 12
macros in place, 524 of the 64,945 start standard cells changed (0.81%, limit 2%), 81 free
complete spare clusters (79 in the start) with their ties, and every standard cell within
18.60 um of one.

============================  =======  ========
Changed instances             Cells    Of start
============================  =======  ========
Start cells moved             189      0.29%
Start cells removed           11       0.02%
Start cells resized           369      0.57%
Start cells turned            6        0.01%
Cells added by the patch      1,001    1.54%
Spare cells added             24       0.04%
Cells added by the layout     908      1.40%
Changed-instance share        2,457    3.78%
============================  =======  ========

The masks of M2 to M7 and V1 to V6 change (``make counters-layers``). V7, M8, V8 and M9, the
power grid above the signal layers, keep every shape, which sign-off's frozen check also holds.

Own checks
----------

The scan chains hold 1,295 to 1,301 flops (chain 7 with the 33 register-clock flops and the
lockup latch) and all eight shift clean. SLVT is 9.68% of 66,867 standard cells, no cell is
banned, the four-state reset check, the extra bench (3,066 checks), the proofs and the
top-of-range bench pass.

The clock check found the slew within 60 ps at every corner and mode (54.8 ps at SS, at the
memory ``u_dbk_a2`` as on the hand-off), but its watch of the new registers failed: those that
hang in groups on a buffer beside a leaf arrive 30 to 37 ps after that leaf's registers, over the
10 ps margin (``clear_seen`` 388.4 ps against 347.0 to 351.5 ps on ``clknet_leaf_31_clk`` at SS).

The hand-off views of this database (``make counters-views``: LEF, Liberty and SPEF at SS, TT
and FF, SDC of both modes, netlist, DEF and GDS) were written and read back by ``make check-views
VIEWS_DIR=build/flow/views_counters``, which passed every item.

The equivalence check of the final netlist against the counters copy (``counters-equiv-final``)
ended undecided after 2,345 s: the hand-off's registers, which another synthesis named, found no
partner in the counters copy's synthesis hints, and 8,086 of the golden's registers stayed
unknown. It is listed as open.

Sign-off
--------

The whole run took 96 minutes on 8 jobs beside the own checks and ended in SIGNOFF FAIL on
three checks: clocks, equiv and record (no figures recorded yet). Its figures:

.. code-block:: text

   figures: bench_sb_cycles=11310 synth_cells=51502 die_area_um2=53776 core_area_um2=51735 cell_area_um2=8859.3 wire_length_um=5.1255e+05 power_mw=99.322 period_ns=0.909 setup_slack_ns=0.016864 hold_slack_ns=0.00726 timed_endpoints=44578 exceptions=2 excepted_endpoints=0 cells_start_changed=569
   SIGNOFF FAIL cdef_search_counters (not signed off): 27 passed; failed: equiv, clocks, record; not applicable: antenna, rebuilt, levels, faults

Setup at SS is +16.9 ps and hold at FF +7.3 ps, over the +15 and +5 ps targets, and sign-off
counts 569 start cells changed against the goal's 1,298.


.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk: 0.055496 ns (at most 0.04545), u_counters.dbk_wait[3]$_SDFFE_PP0P_/CLK at 0.4047, mean 0.3492; 72 of 874 port registers over
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 232 of 32875 compare points rest on 20000 random cycles (u_dir.s2_fifth_sum[14], ...)
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  frozen       9 of 9 items passed

The others that passed are lock, design, placement, grid, size, structure, electrical,
parasitics, slack, corners, lvs, macros, exceptions, constrained, sdc, crossings, power and
routing. Three of the mutants fell in the counters' logic (``interval_armed`` and ``clear_seen``
inverted, the CNT_CTRL address compare inverted) and all three were caught.

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
           fail registers: 8890 of 9860 registers' next states differ from the synthesised netlist: u_sched.band[0], ...
           note: 540 registers of the final netlist have no partner: scan_lockup_latch, spare_34_sdfh, u_accum.column[0][0], ...

The equivalence check pairs the final netlist's registers with the counters copy's synthesis by
name. That synthesis, without xp33 cells, gave 980 registers another type suffix than the
hand-off's own synthesis did (``u_accum.column[0][0]$_SDFFE_PP0P_`` against ``$_DFFE_PP_``), and
the final netlist keeps the hand-off's, so 540 registers found no partner and the differences
followed from them. The RTL comparison of the same final netlist passed. The next step is to give
the counters netlist the hand-off's register names where both have the register, a rename that
the counters netlist's own equivalence check then covers.

The port skew is the same cause as the clock watch. Almost every new register takes a port
(the stream valids, ``res_ready``, the read address), and sign-off holds port registers within
45.45 ps of the mean arrival. Two trials did not cure it: leaves filled with up to 12 new pins
within 30 um broke the 60 ps slew limit at 65.8 ps on the estimates, and buffers hung on the net
above the leaf, one per net, read 86.0 ps at a leaf buffer's input on the routed database.
