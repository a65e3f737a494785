Design Review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Rows DR11 to
DR16 come from the review of the plan as changed for the first ten. Every fault
is fixed in the design. The last column names the testbench run (by its
plusargs) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The bottom superblock row of a 2160-line frame has 48 lines. Taps of
       lines 46 and 47 reach lines 48 and 49, outside the frame, but the
       descriptor had only a bottom flag and a skip mask that treated coded
       skips and outside blocks alike. All 60 bottom superblocks of every frame
       were scored wrongly.
     - High
     - The descriptor carries the valid width and height. Blocks outside them
       are not scored, and taps beyond them are unavailable. A skipped block is
       still filtered, but reports zero and counts in no total.
     - ``test=frame_edges``, 48-line and narrow superblocks with skip masks,
       against the reference model
   * - DR2
     - A registered ready clears only at the first edge that samples a
       synchronous reset. Holding it low for the whole reset would wire the
       reset pin to the output, 450 + 450 ps from ``rst_n`` to ``src_ready``
       against 879 ps, and 900 + 900 against 1,788 ps on AXI4-Lite.
     - High
     - Each reset is registered at its pin. Ready and valid registers clear at
       the first edge that samples the reset, the rest one edge later, and a
       beat offered on that edge is not accepted. No input reaches an output
       without a register.
     - ``test=reset_core`` and ``test=reset_reg``, with a beat on the first
       reset edge and in the first cycle after release, and sign-off timing
   * - DR3
     - A core reset alone while the deblocked stream runs one superblock ahead
       of the source stream, or a spurious ``dbk_last`` at beat 300, leaves the
       streams a superblock apart with every later beat well formed, and
       nothing detects it.
     - High
     - The source stream has a descriptor too, and both descriptors carry a
       sequence number. When the numbers in a set differ, the part that is
       behind is discarded until they agree, and ERROR[2] records it.
     - ``test=stream_errors``, with the streams a superblock apart at a core
       reset, a spurious last, and a short and a long superblock
   * - DR4
     - The scheduler idles at the first reset edge, so the lane clock gate
       latches a 0. Lane, accumulator, window and direction-search registers
       then see no edge and keep their random start. After release stale lane
       stages add to the first block sums, and an unknown value reaches
       ``res_valid``.
     - High
     - Every clock gate is held open while its domain's registered reset is
       low, and the minimum reset length counts the gate's latch.
     - ``test=reset_both``, at minimum length from a random start state with
       every gate closed, and the four-state reset simulation
   * - DR5
     - The configuration was copied at every superblock start. Superblock 0 of
       a frame starts as soon as superblock 2039 of the previous one ends, so a
       grid row written in three writes could be copied half written, and one
       superblock scored with mixed settings misleads frame-level selection.
     - Medium
     - The configuration is double-buffered. Software writes the pending set
       and sets commit, and the core copies the whole set at the next
       superblock with the frame-start flag.
     - ``test=commit``, with writes in mid-superblock and across a frame start
   * - DR6
     - The clamp range was taken over the available taps only. For chroma with
       damping 3, strengths 1 and 1, a centre of 500, every tap at 510 and a
       source of 503, AV1 clamps to [500, 510] and gives 503 (error 0), but the
       plan gave 510 (error 49).
     - Medium
     - The clamp range starts at the centre pixel, as in the AV1
       specification.
     - Reference model case and ``test=clamp_centre``
   * - DR7
     - The grid row is chosen by quantizer band, but no quantizer reached the
       engine, and with a quantizer delta per superblock its band was unknown.
     - Medium
     - The descriptor carries the superblock's quantizer index, and the band
       thresholds are registers.
     - ``test=qbands``, with indices in every band and on each threshold
   * - DR8
     - The outline was sized from the cell area after repair (7,600 um2), so
       the starting utilization would read 50 to 52% rather than 54%. At the
       correct outline the core is 174 to 178 um high, and a two-high memory
       column needs 168 um plus halos.
     - High
     - The outline follows from the scan netlist's area at the floorplan,
       before repair. Set A and set B macros abut in each column, and the
       floorplan script fails when the core is lower than the column with its
       halos.
     - Floorplan check in CI (utilization on the L-shaped core, column fit)
       and the first placement run
   * - DR9
     - Each 256x128 memory draws 3.0 mW on 1,404 um2 (2.1 W/mm2), so a
       back-to-back column pair is a 33 x 168 um strip at that density before
       any logic. With feeds every 50 um per rail the drop scales to about
       3.6%, over the 3% limit (estimate, not a run).
     - Medium
     - Power is estimated by region before freeze. The M8 and M9 straps over
       the columns are widened or added first, and the M5 to M7 connections
       into the memories' M4 supply pins are strengthened.
     - First IR run with the stated memory power and the bump feed model, and
       its drop map
   * - DR10
     - LANES was to be set on the synthesized count, while the outline used a
       count after repair. Hold on the 1,528 memory input pins (about 50 ps
       each), scan hold buffers and clock trees add 15 to 30% to the instance
       count.
     - Medium
     - LANES is set on the synthesized logic cell count without buffers and
       ties, as sign-off counts it, and the outline on the scan netlist's
       area. The final instance count is reported beside both.
     - First synthesis run, with the counts for every LANES value tried
   * - DR11
     - With availability limited by the valid width and height on every side,
       an interior superblock lost its right border taps (x = 64 and 65) and
       its bottom ones (y = 64 and 65), although those pixels are real.
     - High
     - The width and height limits apply only on a side whose frame-edge flag
       is set.
     - ``test=frame_edges``, with interior superblocks whose border differs
       from their inside
   * - DR12
     - After a core reset each stream dropped beats up to its next last. A
       stream already at a superblock boundary lost the whole next superblock,
       and with it a frame-start flag, after every core reset.
     - Medium
     - Bit 127 marks a descriptor beat, and a stream drops beats only up to the
       next descriptor, so a stream at a boundary loses nothing.
     - ``test=reset_core``, with a reset at a superblock boundary before a
       frame start
   * - DR13
     - A core reset alone returned the shadow configuration to its reset
       values, and the engine went on scoring with them while software
       assumed its own settings.
     - High
     - A core reset sets STATUS.wait_commit. Superblocks are then dropped and
       counted in COUNT until a frame start with a new commit, and software
       must commit again.
     - ``test=reset_core``
   * - DR14
     - The plan allowed no arrival difference between the ``clk`` and
       ``reg_clk`` ports, so any skew between them in the SoC came straight
       out of the setup and hold margin of the crossings.
     - High
     - The SoC must deliver the two clock edges within 20 ps of each other,
       and the 20 ps is added to the setup and hold uncertainty between the
       clocks (50 and 28 ps).
     - Sign-off timing in func mode at the slow and fast corners
   * - DR15
     - A write to the pending set while commit was set could land just before
       the copy, and the core then took a set of old and new values.
     - Medium
     - Such a write is answered SLVERR and changes nothing. Software waits for
       commit to clear before it writes.
     - ``test=commit``, with pending writes while commit is set and at the
       edge at which it clears
   * - DR16
     - A core reset during a result cut it after any beat, and the next result
       followed with nothing to mark its start, so the receiver joined the
       two.
     - Medium
     - ``res_first`` marks the header beat, which carries the position and
       sequence number. The receiver discards an unfinished result when
       ``res_first`` arrives.
     - ``test=reset_core``, with a reset in mid-result


Layout and kit update
---------------------

The signed-off layout and the kit-update ECO were read against the requirements
in the same way. Rows LR1 to LR3 come from that reading before the ECO, LR4 to
LR8 from the ECO and the hand-off views, LR9 to LR11 from a reading of the
release 1.0 hand-off as chip integration reads it, LR12 to LR13 from the
leakage recovery, LR14 to LR19 from the spare cells, and LR20 to LR29 from the
metal change, whose specification, patch and plan were read first by a reviewer
with no part in them. A row with no fix says why.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR1
     - Hold at FF had +6.8 ps at sign-off. Swapping xp33 cells for larger ones
       makes paths faster, which could take hold below zero.
     - Medium
     - The ECO repairs hold at FF to a margin of 5 ps with delay cells and no
       xp33 cell, after setup, and setup is timed again after it.
     - ECO 02 sign-off timing, hold at every corner
   * - LR2
     - The clock tree's insertion delay is over a third of the period at SS,
       so the update's extra clock wire capacitance moves insertion, skew and
       the OCV share of every path.
     - Medium
     - The tree is measured before and after the ECO at every corner and
       mode. It stays as built, since skew rose by under 3 ps and every clock
       pin stays under 60 ps of slew.
     - Clock check of ECO 02 against the frozen run
   * - LR3
     - The window-to-lane bundle and the direction search had the least setup
       slack, and the update's capacitance falls hardest on those long nets.
     - Medium
     - Repair by sizes, buffers and pin swaps on the updated extraction closes
       them in place, so no further fix was needed.
     - ECO 02 timing by path class
   * - LR4
     - The kit has 18 functions only at xp33, so those cells have no next
       drive to be swapped for. Rebuilt from an added cell and a cell of
       another function, they changed the logic of 3,199 registers' cones,
       which the frozen table does not allow.
     - High
     - Each is rebuilt as the kit's non-inverting cell of the same function
       and an inverter, with an input on two pins where that cell has one
       input more. Sign-off takes this as like logic.
     - ECO 01 and ECO 02 sign-off, frozen logic item
   * - LR5
     - The abstract LEF kept the flow's routing obstructions over the notch on
       every layer, and gave the block's shapes instead of a cover of the
       L-shaped core, so the SoC could neither use the notch nor keep off the
       core.
     - High
     - The views script takes the notch obstructions out and covers the
       L-shaped core on M1 to M7.
     - ``make check-views``, which fails on both
   * - LR6
     - The timing targets' fast corner read two Liberty files of the SIMPLE
       RVT cells (the flow's and a later one of the kit), so some cells had
       two views.
     - Low
     - The later file is left out, as in the flow.
     - ECO 02 timing at FF
   * - LR7
     - The drop analysis was described as taking the memories at their stated
       33.6 mW against 71.0 mW from the workload. Sign-off's 71.0 mW is the
       sum of both: 37.4 mW from the typical-only view under the workload and
       the stated power, which it adds to each memory.
     - Low
     - None. The requirements state the memories' power for the IR analysis,
       and their timing views are typical-only, so the workload figure is an
       estimate too. The integration notes give both parts.
     - ``make power-corners``, memory rows
   * - LR8
     - The SDC views call the sign-off installation's procedure for the mean
       clock arrival, which an SoC timing run may not have.
     - Low
     - Closed by LR9.
     - LR9
   * - LR9
     - The SDC views of both databases were copies of the mode constraints,
       which source the sign-off installation's procedure for the mean clock
       arrival. A timer session without that file stops at the first line
       that sources it, so the SoC cannot read them.
     - Medium
     - One SDC view for each mode and corner, with every port delay a figure
       against the clock port: the budget plus the reference register's late
       arrival for setup and its early arrival for hold, timed from the views'
       own netlist and SPEF.
     - ``make check-views`` on both view sets: each view read alone, every
       port with its delay, port slacks within 1 ps of the mode constraints
       at SS, TT and FF; ``make check-views-faults`` (a sourcing view, a lost
       delay, a budget 5 ps off)
   * - LR10
     - The final GDS of both databases held the notch's placement blockage on
       layer 31/0, which the kit's layer map does not name, so the SoC's merge
       would carry an unknown layer.
     - Low
     - The GDS merge reads a copy of the flow's KLayout technology that leaves
       the DEF's placement blockages out. The DEFs stay the same, and both
       databases are signed off again on the new GDS.
     - ``make check-views`` (failed on the release 1.0 GDS);
       ``make check-views-faults`` (a shape on 31/0); release 1.0.1 sign-off
   * - LR11
     - Power was measured at TT only, the one corner that sign-off's power
       check takes, so the integration notes left SS and FF blank, and the
       leakage at SS, at 100 C, was unknown.
     - Medium
     - ``make power-corners`` measures both databases at SS, TT and FF with
       the workload's activity, by group and by kind, and runs in
       ``make signoff``.
     - ``make power-corners``: every corner and group, the activity's
       annotated share, and agreement with sign-off's TT figure within 2%
   * - LR12
     - A threshold swap slows paths that do not pass through the swapped
       cell: the timer carries the worst input slew of every input through a
       gate, so a slower driver on a side input slows the critical path. In a
       trial the direction search's worst path fell from +5.7 to +1.0 ps at
       SS in stage timing, with no swapped cell on it.
     - High
     - The recovery undoes the swaps of a round that lie on a path under the
       guard band or, where none does, on the drivers of its cells' inputs, up
       to three levels back.
     - Run record LP 01: stage timing per round, and sign-off setup at SS
   * - LR13
     - A swap between thresholds must keep the cell's footprint, or the
       placed and routed database no longer fits its cells.
     - Medium
     - ``make check-footprints`` compares size, site, symmetry, pin shapes
       and obstructions of the three flavors of each cell; all 212 agree but
       for their own implant layer, so none is left out.
     - ``make check-footprints``, ``make check-footprints-faults`` (a pin
       moved in a copy of the LVT LEF); sign-off's DRC and routing checks
   * - LR14
     - A tie cell that drives many spare inputs has a long, loaded output net,
       and a change that reuses one input must not leave the others floating
       or break the tie's slew limit.
     - Low
     - Each cluster has its own TIEHI and TIELO cell, with 14 and 11 inputs
       within the cluster, and a change cuts only the branch of the input
       that it uses.
     - ``make check-spare`` (every input on its own cluster's tie, no output
       loaded; bad inputs: an input untied, an output loaded); sign-off's
       electrical check (fanout, slew and capacitance)
   * - LR15
     - A spare flop on the clock tree would add clock power and load, change
       the tree that the frozen table keeps and, with its scan pins open,
       enter or break a chain.
     - Medium
     - The spare flop's clock, scan input and scan enable are tied low, so it
       is no sink of the tree and stays outside the chains. A change that uses
       it connects the clock and stitches the chain by metal.
     - ``make spare-scan-shift`` (spare flops outside the chains, chain
       lengths against the stitch report, all eight chains shift clean);
       ``make spare-clock-check``; sign-off's frozen table (clock tree, with
       the spare cells as its only exception)
   * - LR16
     - The detailed router moves neighbouring wires to make way for new ones,
       and in a trial on the routed database it moved 60 nets, some up to
       M4, which would change masks that a metal-only change later must keep.
     - High
     - The ties are routed in a session where every other net is held as
       fixed special wiring, apart from nets on M1 to M3 within 2 um of a
       cluster, which may move on M2 and M3 only. The routes are spliced into
       the placed database, which is filled and checked again.
     - Sign-off's frozen table (M4 to M9 and V3 to V9 unchanged), routing
       and DRC checks; the splice's own check that every net it takes keeps
       to M1 to M3
   * - LR17
     - A spare cell placed under wires that cannot move can lose its way into
       a pin, or touch them with its own metal. In a trial five pins had no
       access point, and the own M2 shapes of two flops touched a held M2
       wire or came within its end-of-line keep-out.
     - Medium
     - Places under held wires on M1 and M2 cost more, and a spare cell's own
       M1 and M2 shapes must keep 40 nm from them.
     - The routing stages' marker and open counts (zero), sign-off's routing
       and DRC checks
   * - LR18
     - The leakage recovery held its 15 ps guard band on the worst path of
       each endpoint in the router's timer only. Other paths to the same
       endpoint lost slack unseen: two paths to ``u_dir.s2_unit_sum[20]``
       fell from 24.0 and 29.0 ps to 7.7 and 7.3 ps there, under the band
       but above that endpoint's worst path (5.8 ps), and in sign-off one of
       them became the endpoint's worst path, 1 ps below the old one (run
       record Spare 01).
     - Low
     - None in the released recovery, which keeps +16.7 ps at SS in
       sign-off. A later recovery should take several paths for each
       endpoint.
     - Run record Spare 01 (the paths traced in both timers)
   * - LR19
     - The spare-cell database is read back from a DEF, which does not carry
       the layers' resistance and capacitance that the flow stores in the
       database. The project's own extraction on it then read the clock
       insertion 5.7 ps later and the clock-pin slew 3.6 ps higher than on
       the recovered database, so the clock check, the views and the power
       at every corner would not describe the signed-off layout.
     - Medium
     - The place stage writes the start database's layer values out and the
       fill stage sets them again before the database is written.
     - ``make spare-checks`` (clock figures equal to the recovered
       database's at every corner, run record Spare 01)
   * - LR20
     - The new flop was first clocked from the leaf of the descriptor
       registers nearest it (``clknet_leaf_29_clk``). Its clock pin lay far
       from that leaf's other sinks, the rerouted leaf gave it 48.4 ps of wire
       delay at FF, and hold into it failed by 47.6 ps from its scan link and
       by 33.8 ps from the commit register.
     - High
     - The flop takes the leaf with a clock pin nearest it among all leaves
       under the same gate, or none, as the descriptor register
       (``clknet_leaf_45_clk``), and its scan link starts on that leaf where
       one lies near.
     - ``make metal-clock-check`` (arrival within the leaf's registers' at
       every corner and mode), ``make metal-paths``, sign-off timing of the
       metal-change database (run record Metal 01)
   * - LR21
     - Every net whose pins change is routed again in full, the clock leaf
       among them, so all 36 registers on ``clknet_leaf_45_clk`` get new clock
       wiring and the views change with them.
     - Medium
     - The leaf keeps to M2 to M4, as before. Its registers' arrivals are
       read at every corner and mode, and the views are written again in full
       from the new database.
     - ``make metal-clock-check`` and ``make metal-views`` with
       ``check-views`` (run record Metal 01)
   * - LR22
     - SDFHx1 has QN only, so the new flop turns scan chain 5 from
       non-inverting to inverting and lengthens it to 1,269 flops. A scan check
       that compares with the stitch report fails, and a tester program for the
       spare-cell database reads chain 5 wrongly.
     - Medium
     - The scan check counts flops joined by a metal change, and the
       integration notes give the new length and inversion.
     - ``make metal-scan-shift`` (all eight chains shifted through,
       chain 5 inverting)
   * - LR23
     - A test program for the spare-cell database also expects 0 from
       ``header[45]`` at capture, whatever chain holds it, and covers none of
       the five spare cells' faults.
     - Medium
     - The integration notes ask for a test program generated again in full
       from the metal-change netlist.
     - None in this project, which writes no test program
   * - LR24
     - The new flop has no reset. Out of reset, after a dropped superblock or
       after a core reset in mid-superblock, a header could carry a stale or
       unknown bit 45 if the flop were read before it is loaded.
     - Medium
     - The flop loads at every superblock start, scored or dropped, with the
       descriptor, and a header loads only after a scored start. A dropped
       superblock loads 0 and gives no result.
     - Testbench runs +test=commit, +test=stream_errors, +test=reset_core,
       +test=reset_reg and +test=reset_both on the patched copies, and
       ``make metal-reset-x``
   * - LR25
     - The flop and its next-state gate lie in cluster 34 and the header gates
       in cluster 11, about 60 um apart, so the inverted flag crosses the
       scheduler's and the result stream's logic on M2 to M4.
     - Low
     - The flag changes only at a superblock start, while the header load
       enable is low, and the path from it has 550.6 ps of setup slack at SS.
       The touched nets are routed with every other wire held, and the
       result is checked for opens and routing markers.
     - ``make metal-paths`` and sign-off's routing and DRC checks (run
       record Metal 01)
   * - LR26
     - The header gate has no single B input, and an unused input tied high
       would force its B term to 1 and hold ``header[45]`` at 1.
     - Low
     - Both B inputs take the same net, and every input of the five cells
       is connected by the change table.
     - ``make check-metal`` (function of ``header[45]`` over its 4 inputs)
   * - LR27
     - The interface said the bit is 1 when commit was 1 as the core took the
       superblock, which leaves a commit written on that very edge open.
     - Low
     - The interface now says commit must be 1 before the edge at which the
       core takes the buffer set.
     - Testbench run +test=commit on the patched copies writes a commit while a
       frame-start superblock waits. No run aims at the start edge itself,
       which the ports do not show.
   * - LR28
     - The plan's placement rule named the complete cluster nearest the cell,
       yet after the flop is taken its cluster is no longer complete, so the
       flop's own gates would go elsewhere.
     - Low
     - Completeness is judged before the change, and cells with the same
       near list share a cluster.
     - ``make metal`` (cells of clusters 34 and 11, table in run record
       Metal 01)
   * - LR29
     - The specification said that all logic clears one edge after the
       registered reset, which the new flop, like the descriptor and the
       summary registers, does not.
     - Low
     - The specification now names the data registers without reset and
       says that each is loaded before it is read.
     - ``make metal-reset-x`` (no control output unknown after reset)


1.2 GHz grade
-------------

The specification's section on the grade was read before the grade's layout was
handed off, by a reviewer with no part in it who had only the requirements, the
specification and that section. Rows GR1 to GR8 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR1
     - The pixel memory read fails by 10 ps on the hand-off's layout at
       833 ps, yet the section gave the memory classes to a floorplan that
       changes nothing, so no step named would recover them.
     - Medium
     - The section gives the memory reads and writes to synthesis and the
       flow, and keeps the floorplan because on the grade's layout the reads
       keep 91 ps and the writes 142 ps.
     - ``make fast-class-timing`` and sign-off's slack check (run record
       Fast 03)
   * - GR2
     - The budget table ignored the 5% OCV: a deblocked input path of 480 ps
       meets the 483-ps budget, but with the 1.05 derate it takes 504 ps.
       ``clk`` and ``reg_clk`` share no tree, so a crossing gets no common-path
       credit and also loses 5% of both insertion delays.
     - Medium
     - The section states that budgets are before OCV, gives the budget
       divided by 1.05 for the main rows, and gives the crossing loss on the
       grade's trees (33 ps at SS).
     - Sign-off's slack check, which times with the derate (run record
       Fast 03)
   * - GR3
     - The section did not say that the grade's RTL is the frozen RTL with the
       metal change's patch, so a synthesis of the frozen RTL would build a
       grade without header bit 45 and still pass its own equivalence check.
     - Medium
     - The section names the patched RTL for synthesis, equivalence and the
       testbench. The grade's copy is made by ``make fast-sources`` from the
       same patches as the metal change's, and its design file lists that
       copy.
     - Sign-off's bench and equivalence checks on the grade, with the patched
       testbench comparing bit 45 in every header
   * - GR4
     - Spare clusters serve no function, and a spare flop off the chains would
       break full scan or load the tree.
     - Medium
     - No change: the grade must take a metal-only change, as the hand-off
       can, so it carries the hand-off's clusters. The section now says that
       spare flops stay off the chains with their clock and inputs tied and
       that spare cells count in the SLVT share and area, as sign-off and the
       own checks count them.
     - ``make fast-checks`` (check-spare, scan shift, SLVT share)
   * - GR5
     - The section said every budget shrinks by 76 ps, but the register file
       and AXI4-Lite budgets shrink by 152 ps (888 to 736 ps at the ports).
     - Low
     - The section gives 152 ps for the ``reg_clk`` classes.
     - Text only
   * - GR6
     - The memory rows named a derate on setup and hold that the write row did
       not apply, and no row gave the hold at the memory inputs, now signed
       off at FF and TT.
     - Low
     - The derate applies to the memory's delays only, and a row gives the
       58 ps of hold at each memory input.
     - Sign-off's hold check at FF (run record Fast 03)
   * - GR7
     - The outline is fixed and the netlist larger, so the starting
       utilization rises above 54%, while the section gave no figure.
     - Low
     - The section gives 54.43% at the grade's floorplan, within the 1% that
       the floorplan check allows.
     - ``make fast-checks`` (check-floorplan)
   * - GR8
     - The scan ports had a functional-mode budget and shift mode had no row.
     - Low
     - The table gives every port 5,970 ps in shift mode, and the text says
       why the scan ports keep a budget in functional mode (the scan input and
       output paths are timed there).
     - Sign-off's slack check in both modes


Compact derivative
------------------

The specification's section on the compact derivative was read before the derivative's layout
was handed off, by a reviewer with no part in it who had only the requirements (with the
derivative's own requirement list), the specification and that section. The reading came after
the first layout (run record Compact 01), so several fixes state what that layout showed. Rows
CR1 to CR9 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - The section's sketch put the window, lanes and direction search in the upper half of the
       logic, about 6,900 um2 or half the area that the 1.1 GHz design gives them, which at
       half the cells is 62% local density, and it gave no way to judge congestion of the
       window-to-lane bundle.
     - High
     - The section gives the units where the placement puts them (the lanes over most of the
       height beside the window registers), and a rule for going to detailed routing: no gcell
       edge short of a track over the full capacity and no area above what detailed routing
       can fill, judged at placement and global route with the congestion map and picture.
     - ``make compact-placed-timing``, ``compact-congestion-picture`` and the global route's
       report (run record Compact 01)
   * - CR2
     - The error memories' pins were said to face the accumulators, while the sketch had the
       accumulators below them, so 276 memory nets would cross the lane bundle.
     - Medium
     - The placement puts the accumulators across the top under and beside the error memories
       and the result stream between them and the result pins, and the section says so. No
       memory moves.
     - ``make compact-class-timing``: error memory reads and writes keep 283 and 118 ps of
       setup slack (run record Compact 03)
   * - CR3
     - The repeaters delay six memories' clocks, which the memory read and hold budgets did not
       count, and the clock pin was placed on the left edge for mirrored memories too.
     - Medium
     - The section gives the memory clock arrivals against the registers' mean (up to 65 ps
       later, against 38 ps on the hand-off), what that costs the read and hold budgets, and
       the pin on its pin edge.
     - ``make compact-class-timing`` and the clock check at every corner and mode (run record
       Compact 03)
   * - CR4
     - The drop was scaled from the 1.1 GHz design by cell density, while that design's worst
       point was an error memory, whose density did not change, and the placed estimate
       already read more than the scaled figure on VDD.
     - Medium
     - The scaling is dropped. The section gives sign-off's static drop on the routed layout
       with workload activity at the bump feed points, and the placed estimate as an estimate.
     - Sign-off's ir check (run record Compact 03)
   * - CR5
     - The section did not say that hold is met at FF in scan shift too.
     - Medium
     - The section states setup at SS and hold at FF, TT and SS in both modes.
     - Sign-off's slack check in both modes, ``make compact-class-timing``
   * - CR6
     - Spare clusters were not defined for the new geometry: not where they stand, whether
       they count in the starting area, or how they are kept off the chains.
     - Medium
     - A subsection gives the spare stage after the hold repair and the ECO round, on a
       lattice in the free sites, outside the starting area, off the chains, in the SLVT share
       and area, with every cell within 20 um of a complete cluster.
     - ``make compact-checks`` (check-spare) and the release fault
       ``compact_spare_cluster_missing``
   * - CR7
     - The band under the columns was given as 16 rows, but the halo takes 4, and the
       coordinates mixed the die's and the core's frames.
     - Low
     - The section gives 12 rows of cells and 16 of tracks, in the die's frame.
     - ``make compact-check-floorplan`` (no cell or row in a keep-out)
   * - CR8
     - The deblocked stream was called the densest pin range, but the source stream's pins are
       0.342 um apart against 0.48, and the clock pins' order disagreed with the stated rule.
     - Low
     - Figures and order corrected, and the router's access to the source pins is stated.
     - ``make compact-check-floorplan`` (pin ranges) and the router's report (run record
       Compact 01)
   * - CR9
     - The project's own checks were not restated for the rectangle, and a ratio tolerance of
       0.01 would pass a die 33 sites too wide.
     - Low
     - The section restates the checks, and the floorplan check now holds the width to within
       one site of 1.2 times the height.
     - ``make compact-check-floorplan`` and the release faults ``compact_pin_on_top`` and
       ``compact_memory_turned``


Performance counters
--------------------

The specification's section on the performance counters, with the interface
specification's register rows and its subsection on the counters, was read
before any layout work on the change, by a reviewer with no part in it who had
only the requirements, the change's own requirement list and these sections.
Rows PC1 to PC7 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PC1
     - ``rst_n`` sampled low at edges 101 to 104 and high at 105, a clear
       taking effect at 104. The core reset cleared ``clear_seen`` at 105,
       so the pulse, still high at 106, cleared the counters a second time
       and a DBK_WAIT event at 106 was lost (a read at 108 gave 1, not 2).
     - High
     - ``clear_seen`` has no reset and follows the pulse at every edge, so a
       pulse clears once at its first edge, inside a reset or not. The
       interface states the case.
     - Testbench counters tests (clear at the end of a core reset); the
       counters' formal proof (one clear per pulse)
   * - PC2
     - The paragraph after the register table had a table row pasted into
       it, so it named only 0x044 as core state and read as if a register
       reset cleared the other counters. The reset table did not list the
       counters.
     - Medium
     - The paragraph names 0x044 to 0x054 as core state, and the reset table
       lists the counters as cleared by ``rst_n`` and kept by ``reg_rst_n``.
     - Testbench counters tests (register reset alone in mid-count)
   * - PC3
     - The interface did not say at which edge a register reset clears
       enable, which DBK_WAIT and SRC_WAIT show to the cycle (edge 200 or
       202 gives 2 or 4 events).
     - Medium
     - The interface's Resets section gives the second ``reg_clk`` edge that
       samples ``reg_rst_n`` low for the register file, and the second
       ``clk`` edge for the core.
     - Testbench counters tests (register reset alone in mid-count)
   * - PC4
     - A ``res_last`` transfer at the edge that first samples ``rst_n`` low
       could start the next interval or not.
     - Low
     - The interface states that a transfer at or before the reset's last
       clearing edge starts no interval.
     - Testbench counters tests (core reset alone in mid-count)
   * - PC5
     - No proof or tool was named for the top of the range, so mutants that
       remove a stop would survive every simulation.
     - Medium
     - The specification names the formal proof on the unit and what it
       proves, with ``make counters-formal`` and its fault runs.
     - ``make counters-formal`` and ``make counters-formal-faults``
   * - PC6
     - The targets left out the spare-cluster distance, chain balance and
       clock-pin slew, "put back" could not act with every start cell held,
       and the fill and the 2% count were not stated. Clusters 11 and 34,
       used by the metal change, already leave 2,269 cells beyond 20 um of a
       complete cluster.
     - Medium
     - The section adds two complete clusters beside 11 and 34, states fill
       removal and refill, gives the 2% as 1,298 of 64,945 standard cells
       without fill, taps and decaps, and gives the chain lengths (chains 0
       to 6 within one flop, chain 7 five or six longer) and the slew limit.
     - The counters' own checks (clusters, pitch, scan chains, clock tree)
   * - PC7
     - "Only the register file runs on ``reg_clk``" no longer held, since
       the counters' read data register does too.
     - Low
     - The Clocks section names the read data register, and the counters
       section lists the three crossings.
     - Sign-off's crossing and timing checks of the counters database


Error clear change
------------------

Rows EC1 to EC3 are faults of the released hand-off, each with its failing case. The grade and
the derivative carry the same RTL and constraints and had the same faults. Each is mended in the
error clear databases, and the earlier databases keep them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC1
     - A write of 1 to ERROR[0] whose response becomes valid at ``reg_clk``
       edge W, and a second deblocked descriptor beat where a pixel beat was
       due at the ``clk`` edge W. The bit is set at W + 1 and cleared at
       W + 2 by the second ``clk`` edge that sees the same pulse, so a read
       30 cycles later shows 0. ERROR[1] and ERROR[2] alike.
     - High
     - A flop without reset for each bit holds the pulse for one ``clk``
       edge, and the bit takes the clear only where the flop does not hold
       it. Three spare flops and their gates in each database.
     - The ERROR clear cases at the end of the bench's stream_errors run,
       which fail on the earlier RTL; the change check and sign-off's
       equivalence of each changed database
   * - EC2
     - The turnaround assertion fails only if ``cmd_start`` has not been high
       within six edges of the final total. A design that registered
       ``cmd_start`` at E6 presents the first read at E8 and passes.
     - Medium
     - The assertion reads the window reader's first read enable, registered
       by E6 at the latest, so a turnaround of seven cycles fails it.
     - A bad copy with the turnaround one cycle longer, on which the bench
       must fail (``error-clear-turnaround-fault``)
   * - EC3
     - The 450-ps budget of ``scan_en`` bound nothing, since the func mode
       holds it at 0 and the shift mode at 1. Timed in the shift mode, three
       register clock flops on the first scan enable leaf of the hand-off
       miss hold by 10.7 ps at FF.
     - Medium
     - The error clear databases' shift mode leaves ``scan_en`` free, the
       budgets give its shift-mode figure (4000 ps outside, 5970 ps inside),
       and the three flops take their scan enable through a spare buffer and
       two inverters.
     - Sign-off's shift-mode timing of the three error clear configurations
