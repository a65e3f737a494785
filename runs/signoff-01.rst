Sign-off 01: first whole runs on the routed design
==================================================

The layout is the one of route 06 on the committed floorplan, with set a one row above set b
in each memory column, rebuilt from ``make synth`` (50,574 logic cells) on 6 threads. Two
changes came before the first whole run. The buffers that the tree and scan enable hooks
insert had the names of the nets they drive, which stopped the reading of the final netlist in
six sign-off checks, so they now end in ``_buffer``. Setup repair at global route had left six
pins over the 320 ps slew limit at SS (``rebuffer689/A`` at 355 ps), so a second slew repair
follows hold repair with a margin of 10%. From synthesis to the final DEF the flow takes
about 2 minutes.

First run (commit 514e7e4)
--------------------------

``signoff run signoff/cdef_search.toml -j 8`` gave SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  structure    5 of 7 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_latch
           fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": ...
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=workload of cdef_search_tb does not pass on the
           RTL as Yosys reads it: BENCH FAIL workload: superblock 0 beat 1 is summary kind 1 index 0
           pair 1/1 total 2186181 (0x1000001100215bc5), expected ... total 2103346 (0x1000001100201832)
   FAIL  rtl          5 of 6 items passed
           fail registers: 204 of 10046 registers' next states differ from the RTL:
           g_lane[0].u_lane.s1_negative[0], ... and 199 more
   ERROR record       0 of 1 items passed

The mutants check simulates the RTL as Yosys reads it, flattened, in Verilator. Each unit was
read alone in the same way and put in place of its RTL. Every unit matched in the project's
simulator, and in Verilator all but the direction search. A unit bench that drives the RTL and
the Yosys reading of ``direction_search`` side by side with random blocks showed 900
mismatching cycles in Verilator and none in the project's simulator, all on ``blk_dir`` and
``blk_var``. Yosys writes the result store ``blk_dir[3*result_block +: 3] <= best_direction``
as a shift of a constant by a signed amount, which Verilator evaluates differently. The store
is now 64 fixed fields, each written when its block number comes up, and the unit bench shows
no mismatch. The synthesized netlist is byte for byte the same, so the layout stands.

The 204 registers that the rtl check could not pair all lie in the filter lanes' stages 1 to
3 (``s1_negative``, ``s2_positive_group``, ``s2_negative_group``, ``s3_sum``,
``s3_positive_limit``, ``s3_negative_limit``), which synthesis moves across the tap grouping
and the limit compares. The equivalence check proves the synthesized netlist equal to the RTL,
and sign-off's equiv check passed on the final netlist, so these registers are listed under
``[[retimed]]``. The latch is the lockup latch of the chain that passes from register clock
flops to core clock flops. The unread inputs are the AXI byte offsets (``axil_araddr[1:0]``,
``axil_awaddr[1:0]``), both protection fields, ``axil_wdata[31:30]``, which no writable field
uses, and ``src_data[126:120]``, which carry the superblock row that the engine takes from the
deblocked descriptor. Each is listed under ``[[allow]]`` with its reason.

Second run (commit 96d9199)
---------------------------

The outline was then frozen at the die that the first floorplan derived, and the flow rebuilt
the same final DEF (sha256 48c2a4d7). ``signoff run signoff/cdef_search.toml -j 8 --record`` gave SIGNOFF FAIL with 27 checks
passed and only rtl failed:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed
           fail registers: 114 of 10202 registers' next states differ from the RTL:
           g_lane[0].u_lane.s2_negative[0], ... and 109 more

With the stage 1 registers free, the comparison reached the next ones that synthesis had
moved, the stage 2 signs (``s2_negative``) and the stage 4 clamp and sign (``s4_clamped``,
``s4_negative``). With these listed too, ``--only rtl`` passed (7 of 7 items), with 237 of
32,190 compare points resting on 20,000 random cycles. Testbench changes for the mutants'
survivors were committed while this run was going, so its bench and mutants results do not
stand for one commit.

Timing at sign-off, worst slack in ns, with every TNS at 0. The func mode times ``clk`` at
909 ps and ``reg_clk`` at 1,818 ps, and shift mode times both at 10 ns.

=====  ======  =========  ========  ===================================================
Mode   Corner  Setup      Hold      Worst setup path
=====  ======  =========  ========  ===================================================
func   SS      +0.0206    +0.0203   ``u_dir.s2_third_sum[2]`` to ``u_dir.s3_cost[17]``
func   TT      +0.1558    +0.0103   ``rst_n`` to ``u_writer.src_count_err``
func   FF      +0.2147    +0.0068   ``rst_n`` to ``u_writer.src_count_err``
shift  SS      +4.5806    +0.0203   ``scan_lockup_latch/Q`` to ``u_result.skid_data[55]/SI``
shift  TT      +4.7199    +0.0103   the same
shift  FF      +4.7909    +0.0068   the same
=====  ======  =========  ========  ===================================================

The tightest hold end at every corner is the scan input of
``g_lane[0].u_lane.s2_sec_constrained[7][1]``, from ``g_lane[0].u_lane.s2_negative[8]``. The
five worst setup paths at SS are the direction search's cost sum (+20.6 and +27.5 ps) and the
lanes' squared error (``s7_magnitude`` to ``out_err``, +23.8 to +25.8 ps).

=========================================  ==============================================
Figure                                     Sign-off
=========================================  ==============================================
Clock latency, skew, port skew (func, SS)  339 ps, 44.4 ps, 24.4 ps of 45.5 allowed
Clock-pin slew (TT)                        25.2 ps, at most 60
Static IR drop                             VDD 1.18% (8.2 mV), VSS 1.86% (13.0 mV) at u_err_0
Power on ``test=workload`` at TT           97.2 mW, of which 71.0 mW in the memories
Coverage                                   98.7% of lines, 98.2% of branches
Router and deck                            0 violations, 0 opens, 0 shorts, 258 rules run
Wire length                                473,732 um on M2 to M7
Cells                                      60,496 placed, 8,065.4 um2; die 53,776 um2
=========================================  ==============================================

The drop maps ``runs/ir-drop-vdd.png`` and ``runs/ir-drop-vss.png`` are drawn by ``make drop-map``
(``scripts/drop_map.py``) from the voltage files of this run, with the worst drop in each 2 um
cell, blue for none and red for the worst, and black where no cell lies (the memories and the
notch). On both rails the drop is highest in the lower half, over the lanes and at the two error
memories by the result pins, and lowest along the top edge.

The memories' timing views are typical only, so every path into or out of them, and their
part of power and IR drop, is an estimate. The kit has no antenna rules and no LVS deck, so
sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
