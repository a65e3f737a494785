CDEF Strength Search Engine Specification
=========================================

``cdef_search`` is the CDEF strength search engine of the AV1 real-time encoder
for 10-bit 4:2:0 video. For every 64x64 superblock it finds the direction and
variance of each 8x8 luma block once, then filters the deblocked pixels with up
to 8 luma and 4 chroma strength pairs and up to 4 luma refinement pairs, exactly
as the AV1 CDEF filter does, and sums the squared error against the source
pixels. The errors go to frame-level selection on a 64-bit result stream. The
video SoC carries two encoder pipes with one engine each.

The engine is one flat block on ASAP7, closed at 1.1 GHz (909 ps) with about
50,000 standard cells, ten 256x128 pixel memories and two 256x64 error memories.
Its ports, stream formats and registers are specified in the CDEF Strength
Search Engine Interface, which this document calls the interface specification.


Units
-----

Every unit is one module in one file. ``LANES`` (L below) is the only sizing
parameter. It may take the values 4 to 8 (6 is planned) and is set after the
first synthesis to the value whose logic cell count comes nearest 50,000. The
count is that of the synthesized netlist without buffers and ties, as sign-off
counts it. Hold buffers at the memory inputs, scan hold buffers and clock trees
come on top, and the final instance count is reported beside it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Modules
     - Function
   * - Window buffers
     - ``pixel_writer``, ``window_reader``, ``sram_256x128``
     - Stream writers, ping-pong set control, read addresses, alignment and the
       5-row window registers
   * - Direction search
     - ``direction_search``
     - Eight line sums per 8x8 luma block, best direction, variance class and
       the per-block store
   * - Filter lanes
     - ``filter_lane`` (L instances)
     - Tap selection by direction, constrain with damping, weighted sum, clamp
       and squared error against the source pixel
   * - Error accumulation
     - ``error_accum``, ``sram_256x64``
     - Per-block luma sums, pass totals and error memory writes
   * - Candidate scheduler
     - ``candidate_sched``
     - Phase control, shadow configuration, grid pruning, refinement, best-pair
       selection and status
   * - Register file
     - ``axil_regfile``
     - AXI4-Lite slave on ``reg_clk`` with the pending configuration and status
   * - Result stream
     - ``result_stream``
     - Reads the error memory and the totals out onto the 64-bit stream
   * - Clock gates
     - ``clock_gate``
     - ICG cell wrapper, test enable on ``scan_en``

The window buffers hold two sets, each with the deblocked pixels of one
superblock (with its 2-pixel border) and its source pixels. One set is loaded
from the streams while the scheduler works on the other. A set is full when both
of its parts are complete and their sequence numbers agree.

The window reader sweeps a plane in vertical strips L pixels wide, top to
bottom, one memory row a cycle. Each strip reads 4 extra rows to fill the
window, so a luma strip takes 68 cycles and a chroma strip 36. After the fill,
each cycle gives the lanes a window of 5 rows by L + 4 columns with the
availability of every row and column.

The direction search receives one 8-pixel block row a cycle and stores the best
direction (3 bits) and variance class (4 bits) of all 64 luma blocks. It also
sums the variance classes of the scored, non-skipped blocks into the variance
statistic. These results are computed once per superblock and used by every
candidate.

Each filter lane filters one pixel a cycle in ``LANE_STAGES`` (8) stages: tap
selection, difference and magnitude, shift and constrain, weighting and adder
tree, rounding and clamp, source difference, square, and lane sum. The clamp
range is computed beside the sum.

The error accumulator delays the window tag and lane mask by the lane depth,
adds the lane errors into per-block sums and pass totals, and writes the luma
grid block errors into the error memory of the current superblock. The two error
memories alternate by superblock, so the result stream reads one while the
other is written.

The scheduler runs the four phases of the next section on a full set, chooses
the grid row and list length, keeps the best pairs and picks each refinement
neighbour. The best-error compare and select takes one cycle. From the
registered final error of one refinement pass to the first window read of the
next takes at most six cycles. Assertions in ``candidate_sched`` check both
latencies in every simulation. The turnaround assertion counts from the edge
that registers the final total to the edge that registers the next pass's first
window read enable, so a turnaround of seven cycles fails it. In the RTL before
the error clear change it bounds the next command instead, which fails only at
about eight cycles.

The register file holds the pending configuration, which the scheduler copies
into its shadow registers at a frame start. The result stream sends the header,
summaries, block errors and final beat of each superblock in the order that the
interface specification gives.


Superblock schedule
-------------------

A superblock passes through four phases on one buffer set while the next
superblock loads into the other.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Phase
     - Work
     - Cycles
   * - D
     - Direction search over the 64 luma blocks, one block row a cycle
     - 64 x 8 plus the pipeline, about 530
   * - G
     - Luma grid, up to 8 candidates back to back
     - 8 x ceil(64/L) x 68
   * - C
     - Chroma grid, up to 4 candidates, each on Cb and then Cr
     - 4 x 2 x ceil(32/L) x 36
   * - R
     - Up to 4 refinement passes, one luma candidate each
     - 4 x (ceil(64/L) x 68 + drain + 6)

Refinement passes cannot overlap, because each pass needs the total of the
previous one. The drain, from the last window read of a pass to its registered
total, is about 12 cycles (memory read, window register, the 8 lane stages and
two accumulation stages). The worst case, with full lists and four refinement
passes, gives these counts.

==========  =====  =====  =====  =====  ======
L           D      G      C      R      Total
==========  =====  =====  =====  =====  ======
4           530    8,704  2,304  4,424  15,962
5           530    7,072  2,016  3,608  13,226
6           530    5,984  1,728  3,064  11,306
7           530    5,440  1,440  2,792  10,202
8           530    4,352  1,152  2,248   8,282
==========  =====  =====  =====  =====  ======

A 3840x2160 frame holds 60 x 34 = 2,040 superblocks (the bottom row is 48 lines
high). At 30 frames/s on one pipe at 1.1 GHz each superblock may take
1.1e9 / (30 x 2,040) = 17,973 cycles. Every value of L fits, with 11% margin at
L = 4 and 37% at L = 6. The ends of phases D, G and C add a few tens of cycles,
which the margin covers. Loading a superblock takes 625 deblocked and 513 source
beats, and a result at most 274 beats, so loading and draining stay hidden
behind the phases when the streams run at full rate.

The sustained workload run of the testbench prints ``FIGURE sb_cycles N``, the
largest interval between the last result beats of consecutive worst-case
superblocks. The sign-off goal on it is 17,900 cycles.


Function
--------

This section is bit exact, and the reference model implements exactly it. It
follows the AV1 Bitstream and Decoding Process Specification, section 7.15, for
10-bit samples (coeff_shift = 2, pixel values 0 to 1023).

Scored blocks and skip
~~~~~~~~~~~~~~~~~~~~~~

Luma block (bx, by), with bx and by from 0 to 7, is scored when
8 x bx < valid_width and 8 x by < valid_height. A scored block whose skip bit is
set is skipped. It is filtered from its real neighbours like any other block,
but its error is reported as 0, and it counts in no total and not in the
variance statistic. The chroma 4x4 block (bx, by), which covers chroma pixels
4bx to 4bx + 3 and 4by to 4by + 3, is scored and skipped exactly as luma block
(bx, by).

Tap availability
~~~~~~~~~~~~~~~~

A tap at plane position (x, y) is unavailable when it lies beyond a frame edge
whose flag is set, as follows::

   (edge_left and x < 0) or (edge_right and x >= W) or
   (edge_top and y < 0) or (edge_bottom and y >= H)

W and H are valid_width and valid_height for luma and half of them for chroma.
Positions run from -2 to 65 in luma and from -2 to 33 in chroma. Every other tap
is available, so the border pixels of an interior superblock are real pixels.
An unavailable tap adds nothing to the sum and is left out of the clamp range.

Direction search
~~~~~~~~~~~~~~~~

The search runs on every luma block, and its results are used for the scored
ones. For the 8x8 block with rows i and columns j (0 to 7), integer division
throughout::

   x = (pix >> 2) - 128
   partial[0][i + j]         += x
   partial[1][i + j/2]       += x
   partial[2][i]             += x
   partial[3][3 + i - j/2]   += x
   partial[4][7 + i - j]     += x
   partial[5][3 - i/2 + j]   += x
   partial[6][j]             += x
   partial[7][i/2 + j]       += x

   Div_Table = {0, 840, 420, 280, 210, 168, 140, 120, 105}
   cost[2] = 105 * sum over i of partial[2][i]^2          (cost[6] likewise)
   cost[0] = sum over i = 0..6 of (partial[0][i]^2 + partial[0][14-i]^2) * Div_Table[i+1]
             + partial[0][7]^2 * 105                      (cost[4] likewise)
   cost[d] = 105 * sum over j = 0..4 of partial[d][3+j]^2
             + sum over j = 0..2 of (partial[d][j]^2 + partial[d][10-j]^2) * Div_Table[2j+2]
                                                          (d = 1, 3, 5, 7)
   best_dir = the first d (0..7) of largest cost, and best_cost = cost[best_dir],
              so an all-zero block gives 0
   var = (best_cost - cost[(best_dir + 4) & 7]) >> 10

Costs need 37 bits unsigned, and var fits in 27 bits. Each block stores its
variance class, which is 0 when var is 0 and otherwise
1 + min(floor_log2(var >> 6), 12), with floor_log2(0) taken as 0 (so var from
1 to 127 gives class 1). The variance statistic of a superblock (10 bits) is
the sum of the classes of its scored, non-skipped luma blocks.

Filter
~~~~~~

A pixel is filtered with the direction d of its block (a chroma pixel uses the
co-located luma block (bx, by) of its 4x4 block), the pair (pri 0 to 15, sec
index 0 to 3) and the damping register D (3 to 6)::

   pri_str = pri << 2
   sec_str = {0, 1, 2, 4}[sec] << 2
   dir = (pri_str == 0) ? 0 : d                     (from the unadjusted strength)
   luma only: pri_str = (class == 0) ? 0 : (pri_str * (4 + class - 1) + 8) >> 4
   damping = D + 2 for luma, D + 1 for chroma
   pri_taps = ((pri_str >> 2) & 1) ? {3, 3} : {4, 2}
   sec_taps = {2, 1}

   Directions[d][k] = (dy, dx)
     d = 0: (-1, 1) (-2, 2)      d = 4: (1, 1) (2, 2)
     d = 1: ( 0, 1) (-1, 2)      d = 5: (1, 0) (2, 1)
     d = 2: ( 0, 1) ( 0, 2)      d = 6: (1, 0) (2, 0)
     d = 3: ( 0, 1) ( 1, 2)      d = 7: (1, 0) (2, -1)

   constrain(diff, t, damp) = 0 when t == 0, otherwise
     sign(diff) * min(|diff|, max(0, t - (|diff| >> max(0, damp - floor_log2(t)))))

   sum = 0, mx = x, mn = x
   for k in 0, 1 and s in -1, +1
     p = pixel at s * Directions[dir][k]
     if p is available
       sum += pri_taps[k] * constrain(p - x, pri_str, damping)
       mx = max(mx, p), mn = min(mn, p)
     for off in -2, +2
       q = pixel at s * Directions[(dir + off) & 7][k]
       if q is available
         sum += sec_taps[k] * constrain(q - x, sec_str, damping)
         mx = max(mx, q), mn = min(mn, q)

   y = clamp(x + ((8 + sum - (sum < 0)) >> 4), mn, mx)      (arithmetic shift)
   err = (y - src)^2                                          (20 bits)

The clamp range starts at the centre pixel and takes in every available tap.
A block error is the sum of err over the block (up to 26 bits for luma), and
totals are 32 bits.

Candidate selection
~~~~~~~~~~~~~~~~~~~

The band of a superblock follows from its quantizer index q. It is 0 when
q < qthr0, else 1 when q < qthr1, else 2 when q < qthr2, and 3 otherwise. The
luma list is the band's first NL pairs, where NL is the band's luma count. When
the variance statistic is below the variance threshold, NL is the smaller of
the short count and the luma count. The chroma list is the band's first NC
pairs, where NC is its chroma count. Each chroma candidate is scored on Cb and
on Cr, and its total is the sum of both planes.

A luma total is the sum of the block errors of the scored, non-skipped blocks.
The best luma pair has the lowest total, and the best chroma pair the lowest
chroma total. A tie goes to the lower index.

Refinement runs up to refine_passes passes (0 to 4). Each pass looks at the
neighbours of the current best luma pair in this order: (pri - 1, sec) when
pri > 0, (pri + 1, sec) when pri < 15, (pri, sec - 1) when sec > 0, and
(pri, sec + 1) when sec < 3. A neighbour equal to a pair already scored in this
superblock (luma grid or earlier refinement) is skipped. The first remaining
neighbour is scored for its superblock total only, and it becomes the best pair
when its total is strictly lower. Refinement ends early when no neighbour
remains. NR is the number of passes scored.

Register values reach the core already clamped (luma and short counts 1 to 8,
chroma count 1 to 4, refinement passes 0 to 4, damping 3 to 6), and the core
relies on it.


Memories
--------

Both pixel streams carry twelve 10-bit pixels per 128-bit word. Beat w of a
superblock part, counting pixel beats only, is stored as word w of its buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 16 46 24

   * - Buffer
     - Macros per set
     - Layout
     - Words used
   * - Deblocked
     - 3 (banks 0 to 2)
     - Luma 68 rows of 6 words, then Cb and Cr 36 rows of 3 words each. Word w
       is in bank w mod 3 at address floor(w / 3).
     - 624 of 768
   * - Source
     - 2 (banks 0 and 1)
     - Luma, Cb and Cr in raster order without row padding. Word w is in bank
       w mod 2 at address floor(w / 2).
     - 512 of 512

Two sets make the ten 256x128 macros. A window row needs the L + 4 pixels from
x0 - 2 to x0 + L + 1, at most 12, and any 12 consecutive pixels of a row lie in
two consecutive words. Consecutive words are in different banks, so one window
row is read every cycle without a conflict. The same holds for the L source
pixels of a row. In the last strip of a plane the second word can belong to the
next row, but only lanes outside the plane use it, and they are masked.

Each 256x64 error memory holds the 32-bit block errors of 8 luma grid
candidates x 64 blocks. Candidate k, block (bx, by) is at address
32k + 4bx + floor(by / 2), in the low half for even by and the high half for odd
by. A word thus holds two vertically adjacent blocks, and a finished block
column is written without a read-modify-write. Per-block sums stay in registers
for the two block columns that a strip can cover. The memories alternate by
superblock.

The memory views are typical-only (0.7 V, 25 C). Every figure that rests on
them, including the memory path budgets below, is an estimate.


Clocks
------

``clk`` is the core clock (909 ps). ``reg_clk`` (1818 ps) is divided outside the
block from the same source, and its rising edges coincide with every other
rising edge of ``clk``. There is no asynchronous clock. Both clocks are created
on their ports and timed together. Only the register file runs on ``reg_clk``,
and in the counters database the counters' read data register too.

The SoC must deliver the coincident rising edges of the two clock ports within
20 ps of each other. This arrival difference is added to the uncertainty
between the clocks, which gives 50 ps for setup and 28 ps for hold, against
30 ps and 8 ps within each clock.

Signals cross between the clocks without synchronizers and are timed as
single-cycle paths of ``clk``. The core reads the pending configuration,
commit and enable directly. The core holds its copy acknowledgement high for
exactly two ``clk`` cycles, so exactly one ``reg_clk`` edge sees it, unless a
core reset cuts it short. Commit then may stay 1, as the interface
specification's table of requests that meet gives. The error
clear pulses of the register file last one ``reg_clk`` cycle and are seen by two
``clk`` edges. Each ERROR bit takes its clear at the first of them only, through
a flop that holds the pulse for one edge (``err_clear_seen``, without reset), so
that an error registered at the edge at which the write takes effect stays set.
The error clear databases carry this. The databases before them clear at both
edges and lose such an error. Status goes back to the register file directly.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register file. Both are active
low and synchronous, because the ASAP7 scan flops have no asynchronous reset.
Each is registered at its pin in its own clock domain before it fans out. The
port ready and valid registers use the pin and clear at the first edge that
samples it low. All other control logic clears from the registered reset one
edge later. Data registers that are always loaded before they are read, such as
the superblock descriptor, the summary and the pipeline stages, have no reset.
Every clock gate is held open while the registered core reset is low, so
that the gated registers see the reset.

``rst_n`` must stay low for at least 4 ``clk`` edges. The first edge that
samples it low clears the port registers, and the registered reset goes low at
the same edge. The clock gates open while ``clk`` is low after that edge,
because their enables include the registered reset, and the second edge clears
every other register, gated or not. The other two edges are margin.
``reg_rst_n`` must stay low for at least 3 ``reg_clk`` edges. The first clears
the AXI4-Lite port registers, the second the register file, and the third is
margin. The register file has no clock gate.

A core reset alone clears the core and returns its shadow configuration to
reset values, and software must commit the configuration again. A register
reset alone clears the register file, and the core finishes its current
superblock and starts no other. The interface specification, section Resets,
states what each reset alone does at the ports and registers.


Modes, scan and clock gating
----------------------------

==========  ===============================  ===============
Mode        Clocks                           Held
==========  ===============================  ===============
func        clk 909 ps, reg_clk 1818 ps      scan_en = 0
shift       clk and reg_clk 10 ns (100 MHz)  scan_en = 1 to shift, 0 to capture
==========  ===============================  ===============

Full scan is inserted after synthesis by the project's own scripts. The flops
are swapped for scan flops after the floorplan, and eight chains are stitched
by location after the first global placement. Chains 0 to 6 hold core flops.
Chain 7 holds the register-clock flops first and is topped up with core flops
behind a lockup latch, which keeps the shift hold-safe across the two clock
trees. In RTL the scan inputs are unconnected and the scan outputs are tied to
0.

Four clock gates (``u_gate_dir``, ``u_gate_window``, ``u_gate_lanes`` and
``u_gate_accum``) stop the clocks of the direction search, the window reader,
the lanes and the accumulator when the scheduler has no work for them. Their
test enable is ``scan_en``, so every gate is open during shift, and they are
held open in reset as stated above.


Floorplan
---------

The outline is a 1.6:1 rectangle whose upper-right corner, 40% of the width by
45% of the height, is left to the loop-restoration search block. The notch
holds no rows, cells, pins or wires on any layer. The core is the remaining
L shape, of area 0.82 x W x H.

The size follows from the starting utilization of 54%. The cell area is that of
the scan netlist at the floorplan, before any repair, and the macros count with
their full outlines. With W = 1.6 H::

   A = (cell area + macro area) / 0.54
   H = sqrt(A / (0.82 x 1.6)),   W = 1.6 H
   notch from x = 0.6 W and y = 0.55 H

The first estimate is 7,000 um2 of cells and 15,450 um2 of macros (ten of
16.72 x 84 um and two of 16.72 x 42 um). This gives A = 41,570 um2, a core of
about 285 x 178 um and the notch from x = 171 um and y = 98 um. These numbers
are the estimate. The floorplan script solves the same equation with the core
margin and the row and site grid, the final outline is fixed at RTL freeze, and
the flow's run records state it.

The RTL and the outline are frozen at commit 96d9199. The scan netlist has
7,245.4 um2 of cells at the floorplan, and with the core margin of 2.16 um and
the row and site grid the die is 293.328 x 183.330 um (53,776 um2), with the
notch from x = 175.986 um and y = 100.710 um. The L-shaped core is 42,041 um2,
so the starting utilization is 53.96%. RTL changes after the freeze need a
reason from a report, a review or a failing test.

A two-high memory column is 2 x 84 = 168 um, plus a halo above and below, so
the estimate leaves about 10 um. The floorplan script checks the core height
against the column and fails below it, and the plan is then redrawn.

::

   y=178 +------------------------------------+
         | C1 |  C2  C3 |  C4  C5 | window,   |        notch
         |    |         |         | lanes,    |
   y=98  |    |         |         | direction +-------------------------+
         |    |         |         | search    | accumulator, scheduler, |
         |    |         |         |           | registers, result,      |
         |    |         |         |           | error memories          |
   y=0   +------------------------------------+-------------------------+ x=285
         x=0                                x=171

The pixel memories stand unrotated in five two-high columns in the left arm.
C1 is at the left edge, and C2 with C3 and C4 with C5 stand back to back. The
pins of C1 and C2, and of C3 and C4, face each other across a channel, and C5
faces the lanes. Bank k of set A and bank k of set B share a column and abut,
because their pins are on the side. The set select thus sits at the pins, and
only one word per bank crosses the columns, on M5 to M7 over the macros. The
five columns take 84 um of the 171-um arm. The window, lanes and direction
search fill the rest of the left arm, beside C5, so that the wide bundle from
the window registers to the lanes stays out of the inside corner. Only block
sums, totals and candidate control pass to the bottom arm. The error memories
stand next to the result pins.

==========================  ===========================================  ====
Edge                        Ports                                        Pins
==========================  ===========================================  ====
Left, upper half            Deblocked stream                             131
Left, lower half            Source stream                                131
Bottom, right part          Result stream (68) and AXI4-Lite (112)       180
Bottom, under the lanes     ``clk``, ``reg_clk``, ``rst_n``,             4
                            ``reg_rst_n``
Right, lower part           ``scan_en``, ``scan_in``, ``scan_out``       17
==========================  ===========================================  ====

The top edge and the notch edges carry no pins. The densest edge is the bottom
right part, with 180 pins on about 114 um.


Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only. The rails on M1 and
M2 are strapped on M5 and M6 and reach a mesh on M7, M8 and M9. The memories'
M4 supply pins are joined by M5 straps over each macro.

IR analysis feeds each rail at the points where the SoC's bump grid lands on
the M9 straps, one feed per rail every 50 um in each direction. Each 256x128
memory draws 3.0 mW and each 256x64 memory 1.8 mW at 1.1 GHz, which is
2.1 W/mm2 over the pixel memories and 2.6 W/mm2 over the error memories. A
back-to-back column pair (33 x 168 um) draws 12 mW before any logic, and at
that feed pitch the drop scales to about 3.6%, against a limit of 3% of the
supply on each rail (estimate, not a run). The M8 and M9 straps over the
columns are therefore widened or added first, and the M5 to M7 connections
into each macro's supply pins are strengthened. Over the columns M9 is 3 um
wide on a 10 um pitch and M7 runs at half the pitch used elsewhere. On the
routed layout at the frozen outline, sign-off's static analysis with these feed
points gives 1.18% of drop on VDD and 1.86% on VSS, both worst at the error
memory ``u_err_0`` (run record Sign-off 01).


Budgets
-------

Port budgets count from the mean clock arrival at the registers, and the setup
uncertainty is 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path
     - External delay
     - Budget inside the block
   * - Deblocked stream inputs to the first register, and ``dbk_ready``
     - 320 ps
     - 909 - 320 - 30 = 559 ps
   * - Source stream inputs and ``rst_n`` to the first register, and
       ``src_ready``
     - 450 ps
     - 909 - 450 - 30 = 429 ps
   * - Result stream outputs from their registers, and ``res_ready``
     - 410 ps
     - 909 - 410 - 30 = 469 ps
   * - AXI4-Lite inputs and outputs, ``reg_rst_n``
     - 900 ps
     - 1818 - 900 - 30 = 888 ps
   * - Crossings between ``reg_clk`` and ``clk``
     -
     - 909 - 50 = 859 ps, hold 28 ps
   * - ``scan_en`` to every scan flop and clock gate test enable, ``scan_in``
       and ``scan_out``, in the shift mode at 100 MHz
     - 4000 ps
     - 10000 - 4000 - 30 = 5970 ps

``scan_en`` and the scan ports are held off in the func mode and have no budget
there. ``scan_en`` switches between shift and capture in the shift mode, and
the error clear databases time it there. The databases before them hold it at 1
in the shift mode, so their scan enable is not timed in either mode.

Every ready and valid output comes from a register, and no input reaches an
output without one. The budgets leave no room for such a path (450 + 450 ps on
the source stream, 900 + 900 ps on AXI4-Lite).

The memory model's typical-only values are a clock-to-output delay of 218 ps
and a setup and hold of 50 ps on every input. The constraints add a 10% derate
to the memory delays, which makes the read 240 ps late. A read therefore leaves
909 - 30 - 240 = 639 ps for the wire across the columns, the set and bank
selection and the setup of the window register. A write or read request leaves
909 - 30 - 50 = 829 ps from the launching register to the memory pin. The
50-ps hold plus the 8-ps uncertainty need hold buffers on most of the 1,528
memory input pins, which the instance count allows for. These budgets are
estimates.

The throughput budget is 17,973 cycles per superblock, and the section
Superblock schedule derives the cycle counts against it.


Measured by the project
-----------------------

The sign-off command measures timing, power, IR drop and the layout checks. The
project's own short scripts measure the rest, each failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Target
   * - Utilization on the L-shaped core
     - 54% at the floorplan
   * - SLVT share
     - At most 32% of cells
   * - Clock skew and insertion delay
     - Reported per clock, corner and mode
   * - Clock-pin slew
     - The SDC's clock-path limit at every pin of each clock tree (buffers,
       gates and clock pins), at every corner and mode. The tree is built to
       meet it at the slow corner.
   * - Notch and pin sides
     - Nothing in the notch, and every pin on its edge from section Floorplan
   * - Scan
     - A shift simulation passes a pattern through every chain
   * - Reset
     - A four-state simulation shows no unknown control output after reset
   * - Kit update
     - Zero banned instances, and the changed-instance share reported against
       the frozen run

A check in CI also holds the placed design and the flow's settings to the
floorplan and scan targets (utilization, keep-outs, pin sides, macro
orientation, chains and routing layers).


Kit update
----------

After the design closes, a kit release bans every smallest-drive (xp33) cell in
all three threshold voltages and raises the unit wire capacitance of M1 to M7
by 10%. It is taken as an ECO on the frozen routed database without an RTL
change. The outline, macros and pins do not move, and the ECO is signed off at
the same limits as the frozen design, in a configuration of its own.

The kit's files stay as installed. The update is applied by script to copies in
the build folder.

- The cell list is read from the kit's Liberty of R, L and SL. Every cell whose
  drive is xp33 is banned (90 cells in 30 functions), and for each the list
  gives the next drive of the same function and pins, where the kit has one
  (12 functions).
- The layer RC is a copy of the kit's, with the capacitance of M1 to M7 and of
  the signal and clock wire values times 1.10. Resistance, vias, M8 and M9 stay.
- The extraction rules are a copy of the kit's, with the coupling and fringe
  capacitance of every table of a wire on M1 to M7 times 1.10, whatever layer
  lies above or below it. Each table belongs to the wire on the layer that it
  names, so a table of an M7 wire under M8 is raised (the M7 wire's unit
  capacitance), and a table of an M8 wire over M7 stays (the M8 wire's, which
  the update does not change). The resistance tables stay.

A short check compares both copies with the kit's files and fails where any
value other than these capacitances differs, or where one of them is not 1.10
times the kit's.

The ECO may change the following, and nothing else.

- Every xp33 cell is swapped for the next drive of the same function. The 18
  functions that the kit has only at xp33 take the kit's non-inverting cell of
  the same function with an inverter, or a wider cell with one input on two
  pins (AOI321 as AOI322 with both C pins on C). The rebuilt cell keeps its
  name on the cell that drives the output.
- Swapped cells are legalized with the macros, pins, clock tree and every
  unchanged cell held in place, and only the nets whose pins changed are routed
  again.
- Setup, hold, slew and capacitance are repaired on the updated extraction by
  sizes, buffers and pin swaps, without xp33 cells, and only where a path fails.
  Repair rebuilds no logic and changes no clock tree cell.
- Fill is placed again in the gaps that the swaps leave.

The ECO's own checks hold its database to no banned instance, the frozen
outline, macro and pin places, and changes beyond the swaps to at most 5% of the
frozen cells, and run the frozen design's clock tree, SLVT, scan shift and reset
checks on the ECO's database at the updated RC.


1.2 GHz grade
-------------

The grade is the same engine closed at a core clock of 833 ps (1.2 GHz). Its
function is that of the current hand-off, the metal-change database: the frozen
RTL with the metal change's RTL patch, which adds header bit 45. The grade's
synthesis, equivalence check and testbench runs take that patched RTL, and the
reference model with the metal change's patch predicts the bit. LANES stays 6.
The outline, notch, ports and pin order are those of the 1.1 GHz design, so the
grade takes the same place in the chip.

The grade is laid out anew from its own netlist on the updated kit from the
start: no xp33 cell anywhere, the updated layer RC in every step of the flow
and the updated extraction rules at sign-off. Like the hand-off, it carries the
spare clusters of the integration notes' section on spare cells (the same mix,
every standard cell within 20 um of a complete cluster), so that it can take a
metal-only change too. Spare flops stay off the scan chains with their clock
and inputs tied, and every spare cell counts in the SLVT share and the area.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` is 833 ps at SS (0.63 V, 100 C) with 5% OCV, and hold is also met at
FF and TT. ``reg_clk`` stays half the core clock (1666 ps), divided outside
from the same source with coincident rising edges. Scan shift stays at
100 MHz. The uncertainties are those of the 1.1 GHz design: 30 ps for setup and
8 ps for hold within a clock, 50 ps and 28 ps between the clocks.

The port delays stay in ps, because the neighbours' output and wire delays do
not shrink with the grade. Every figure counts from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Path class
     - Outside the block
     - Budget inside the block
   * - Deblocked stream inputs to the first register, and ``dbk_ready``
     - 320 ps
     - 833 - 320 - 30 = 483 ps
   * - Source stream inputs, ``rst_n``, ``scan_en`` and ``scan_in`` to the
       first register, ``src_ready`` and ``scan_out``
     - 450 ps
     - 833 - 450 - 30 = 353 ps
   * - Result stream outputs from their registers, and ``res_ready``
     - 410 ps
     - 833 - 410 - 30 = 393 ps
   * - AXI4-Lite inputs and outputs, and ``reg_rst_n``
     - 900 ps
     - 1666 - 900 - 30 = 736 ps
   * - Register to register on ``clk``
     -
     - 833 - 30 = 803 ps
   * - Register to register in the register file
     -
     - 1666 - 30 = 1636 ps
   * - Crossings between ``reg_clk`` and ``clk``, timed as single-cycle paths
       of ``clk``
     -
     - 833 - 50 = 783 ps, hold 28 ps
   * - Pixel or error memory read to its first register
     - 240 ps read
     - 833 - 30 - 240 = 563 ps
   * - Register to a memory's write data, address or enable
     - 50 ps setup
     - 833 - 30 - 50 = 753 ps
   * - Hold at a memory input, at FF and TT
     - 50 ps hold
     - 50 + 8 = 58 ps of data delay after the clock
   * - Every port in scan shift
     - 4000 ps
     - 10000 - 4000 - 30 = 5970 ps

In functional mode the scan ports keep the 450 ps of the other ports, since the
path from ``scan_in`` to a chain's first scan input and from a chain's last
flop to ``scan_out`` are timed there too.

The budgets are given before OCV. With the late derate of 1.05 the delay inside
the block must fit the budget divided by 1.05, 460 ps for the deblocked stream
and 765 ps from register to register, and the early derate shortens the capture
clock by 5% of its insertion delay. Within one clock the common part of the
launch and capture trees gets that back, but ``clk`` and ``reg_clk`` enter on
ports of their own and share no tree, so a crossing also loses 5% of both
insertion delays, about 0.05 x (328 + 331) = 33 ps on the grade's trees at SS.

The memory read carries sign-off's 10% derate on the typical-only memory view
(218 ps, read as 240 ps). The derate applies to the memory's delays, not to its
setup and hold checks, which stay at the view's 50 ps. The memory rows are
estimates.

Against the 1.1 GHz design every ``clk`` budget shrinks by 76 ps, so the
deblocked stream keeps 483 of 559 ps and the source stream 353 of 429 ps. The
register file and AXI4-Lite budgets shrink by 152 ps, a ``reg_clk`` period's
share, from 888 to 736 ps at the ports and from 1788 to 1636 ps inside.

Where each class is closed
~~~~~~~~~~~~~~~~~~~~~~~~~~

The current hand-off, timed at 833 ps on its own layout and the updated
extraction, fails setup by up to 70.2 ps at SS, on 2,706 of 21,832 ends. The
failing ends lie in every class that holds core logic, from 10 ps (pixel
memory read) to 70 ps (direction search), and the port classes fail by 51 to
58 ps. Its netlist was mapped and its layout repaired for 909 ps, and repair
stopped where paths met it. The worst path, in the direction search's stage-2
sums, has 29 cells, all SLVT already.

Synthesis at 833 ps with the updated cell list meets the period by its layout
estimate (1.9 ps), with 52,549 logic cells against 50,430 at 909 ps and 12.3%
SLVT. The grade's placement meets it with 17.1 ps at SS with scan flops, clock
gates, OCV and uncertainty in. No class therefore needs a new pipeline stage.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Classes
     - Closed by
     - How
   * - Every register-to-register class, the memory reads and writes, the
       port classes and the crossings
     - Synthesis and the flow
     - Mapping at 833 ps without xp33 cells, timing-driven placement, repair
       after placement, after the clock tree and after global routing, and an
       ECO round on the routed database that repairs setup to 15 ps and hold
       to 5 ps on extracted parasitics
   * - Memory placement
     - Floorplan, unchanged
     - The memory read that failed by 10 ps on the hand-off's layout runs from
       the memory pins through the set and bank select to the window
       registers. Mapped and placed for 833 ps it keeps 91 ps of setup slack, and the memory writes 142 ps, more than
       any class of core logic, so no memory moves.
   * - The two fixed latencies
     - RTL, unchanged
     - The best-error compare and select takes one cycle and the refinement
       turnaround at most six cycles, with the RTL's own assertion.

The RTL, its latencies and the reset lengths are those of the hand-off, so
bench_sb_cycles stays at the hand-off's figure against the 17,900-cycle goal,
which at 1.2 GHz leaves more margin against frame time than at 1.1 GHz (a
superblock may take 1.2e9 / (30 x 2,040) = 19,608 cycles). The run records
Fast 01 to Fast 03 give the figures by class before and after each step.

Utilization, power and drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the grade's larger netlist gives a starting
utilization of 54.43% at its floorplan, within the 1% that the floorplan check
allows around the 54% target. The memories draw 3.28 mW per 256x128 macro and
1.97 mW per 256x64 macro at 1.2 GHz, the 1.1 GHz figures scaled by frequency
and rounded up. The power grid is that of the 1.1 GHz design, and the static
drop limit stays 3% per rail. SLVT stays at most 32% of cells.


Compact derivative
------------------

The compact derivative (sign-off configuration ``cdef_search_compact``) is the
engine for a one-pipe SoC that has a plain rectangular slot for it beside the
deblocking filter and the source fetch, with no neighbouring block in a corner.
Its function is that of the current hand-off: the frozen RTL with the metal
change's patches, header bit 45 included, at LANES 6. The clocks, port budgets,
modes, resets, scan, clock gating, the two fixed latencies and the limits are
those of the 1.1 GHz design, and so are its ports by name, direction and width.
It is laid out anew in its slot on the updated kit from synthesis on: no xp33
cell in any Vt, in synthesis and in every repair step, and the updated layer RC
and extraction rules at every stage. It carries the hand-off's spare clusters
(the same mix, every standard cell within 20 um of a complete cluster), so that
it can take a metal-only change.

Outline
~~~~~~~

The outline is a plain rectangle with width to height 1.2:1, and its size
follows from a starting utilization of 62%, counted as in the 1.1 GHz design:
the scan netlist's cell area at the floorplan, before any repair, plus the
twelve macros, over the core area. With a core margin m of 2.16 um and
W = 1.2 H::

   A = (cell area + macro area) / 0.62
   (W - 2m) (H - 2m) = A

The estimate of 7,400 um2 of cells and 15,449 um2 of macros gives
A = 36,853 um2, a core of about 210.7 x 174.9 um and a die of about
215 x 179 um (38,530 um2), under the slot's ceiling of 39,000 um2.

The floorplan script solves the same equation on the synthesized netlist with
every flop at its scan size, and rounds the core to whole rows and sites. At the
first floorplan (run record Compact 01) the scan netlist had 7,354.8 um2 of
cells, which gave a die of 214.812 x 179.010 um (38,453.5 um2, 1.2000:1) and a
core of 210.492 x 174.690 um (36,770.8 um2) at 62.02%. This outline is frozen
in the derivative's settings. The floorplan check holds the rectangle, the
width within one site of 1.2 times the height, the utilization within 1% of
62% and the die ceiling.

Against the 1.1 GHz design, the core has 21,322 um2 outside the macros instead
of 26,591, so the same cells fill 34.5% of the free area instead of 27.2%.

Memories
~~~~~~~~

::

   y=179 +-----------------------------------------------------------+
         | C1 |ch1| C2  C3 |ch2| C4  C5 | win |   lanes  accum  | E0 |
         | a0 |   | a1  a0 |   | a1  a2 | dow |                 | E1 |
         |    |   |        |   |        | re- |          result +----+
         |----|   |--------|   |--------| gis | lanes           |  results
         | b0 |   | b1  b0 |   | b1  b2 | ters|                 |
         |    |   |        |   |        |     | direction search|  register file
         +----+---+--------+---+--------+     |                 |  AXI, scan
   y=0   +-----------------------------------------------------------+ x=215
          source pins       deblocked pins        clocks, resets

The ten pixel memories stand in the 1.1 GHz design's five two-high columns,
since the core is high enough for them: a column needs 2 x 84 um plus the
0.288-um gap between its sets and a 1.08-um row halo above and below, 170.45 um,
and the core is 174.69 um high. The columns stand from the core's left edge in
the same order and orientation (source banks 0 and 1, then deblocked banks 0 to
2, pins of C1 and C2 and of C3 and C4 facing each other across a 14.04-um
channel, C5 facing the logic), so the set select again sits at the pins and one
word per bank crosses the columns on M5 to M7. The five columns take
111.68 um of the core's 210.49, and the window, lanes and direction search
stand beside C5 as before.

Coordinates in this section are the die's, with the core from 2.16 um to
212.652 um in x and to 176.850 um in y. The columns stand as high as the core
allows, on a 2.16-um step from the core's bottom edge (whole rows on the 48-nm
grid), from y = 6.48 um to 174.768 um. That leaves a band of 16 rows (4.32 um)
under the columns, of which the row halo takes 4, so 12 rows (3.24 um, about
360 um2 under the five columns) hold cells, and all 16 rows' horizontal tracks
carry the pixel streams from their pins on the bottom edge into the channels
and to the stream registers. The stream registers themselves stand in the
channels' mouths and beside C5 (run record Compact 01 shows the pixel writer's
cells between y = 3 and 90 um).

The two error memories stand one above the other in the upper right corner,
flush with the core's right edge, with their pins facing left. The result pins
are on the right edge just below them. The logic area right of C5 is 98.81 um
wide, over the whole core height except for the error memories'
16.72 x 84.29 um. The placement puts the units by the data flow (run record
Compact 01, and the placement picture in Compact 03): the window registers beside C5, the lanes in
the middle of the logic over most of its height (their registers between
x = 129 and 171 um and y = 48 and 158 um), the direction search below them, the
accumulators across the top under and beside the error memories (y = 139 to
173 um), the result stream between the lanes and the result pins, and the
register file in the lower right corner at the AXI pins. The error memories'
nets therefore run to the accumulators and the result stream beside them, and
the window-to-lane bundle keeps the full height of the logic beside C5.

The main risk of the higher density is congestion of that bundle. Each
floorplan is judged at placement and at global route, with the congestion map
and the layout picture, and goes to detailed routing only if no gcell edge is
short of a track over the full capacity and no area is above what detailed
routing can fill. The first floorplan met both (run record Compact 01): 58
tracks over the derated capacity in a trial route at placement and 68 at global
route, one track each and mostly on M6 at the pin edges of C3 to C5, none short
of a track, and the tightest area, in the bundle at (152, 75) um, at 104% of
the derated capacity and under the full.

As in the 1.1 GHz design, soft blockages at 30% density keep room in the two
pin channels, in a 6-um strip along C5's pin side and, new here, in a 6-um strip
along the error memories' pin side, for the hold buffers that the memory inputs
need after the clock tree. The blockages steer global placement only and are
released before legalization.

Pins
~~~~

Pins are spread evenly within each range, from left to right on the bottom edge
and from bottom to top on the right edge, in the dictionary order of the port
names (data bits upwards, then the ``last``, ``ready`` and ``valid`` ports), except
for the clocks and resets, which stand in the order ``rst_n``, ``clk``, ``reg_clk``,
``reg_rst_n`` so that each reset is beside its clock, and the scan ports, with
``scan_en`` first and then ``scan_in`` and ``scan_out`` of chain 0 to chain 7. They
are on M5 at the bottom and on M4 at the right.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Edge and place
     - Ports
     - Pins
     - Range
   * - Bottom, under C1 and C2
     - Source stream
     - 131
     - x = 4.1 to 48.6 um
   * - Bottom, under C3 to C5
     - Deblocked stream
     - 131
     - x = 50.7 to 112.9 um
   * - Bottom, under the middle of the logic
     - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``
     - 4
     - x = 157.3 to 169.3 um
   * - Right, lowest
     - ``scan_en``, then ``scan_in`` and ``scan_out`` by chain
     - 17
     - y = 4.1 to 11.0 um
   * - Right, above the scan ports
     - AXI4-Lite
     - 112
     - y = 11.8 to 59.1 um
   * - Right, below the error memories
     - Result stream
     - 68
     - y = 60.0 to 88.6 um

The top and left edges carry no pins. Each stream's pins lie under the columns
that its writer fills, so that its input registers stand in the band and the
channel mouths below the memory pins that they drive. The clocks and resets
enter under the middle of the logic, where the core clock's registers are
centred, and the register clock enters beside the core clock so that both trees
start from the same place. The right edge carries 197 pins on 84.4 um, 0.43 um
apart. On the bottom edge the source stream's pins are the densest, 0.342 um
apart (7 tracks of M5), and the deblocked stream's 0.48 um. The router reached
every pin without a violation (run record Compact 01).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The power grid script of the 1.1 GHz design serves unchanged, because it finds
the pixel memory columns by query from the core's left edge, where they stand
here too: rails on M1 and M2, straps on M5 and M6, a mesh on M7, M8 and M9, M9
3 um wide and M7 at half pitch over the columns, and M5 straps over every
memory's supply pins. The feed points are the SoC's bump grid on this die, one
per rail every 50 um in each direction with VSS offset by half a pitch, on the
M9 straps under each 16-um pad (32 points for VDD and 24 for VSS, generated
from the routed layout into the derivative's sign-off settings).

The memories draw the same power per area as in the 1.1 GHz design, 2.1 W/mm2
over the pixel columns, and the logic is denser, since the same cells fill
34.5% of the free area instead of 27.2%. The drop estimate of the placed layout,
with the stated memory power, the timer's default activity and these feed
points, read 1.71% on VDD and 1.88% on VSS, worst in the lower right of the
logic (estimate). On the routed layout, sign-off's static analysis with the
workload's activity gives 1.87% on VDD, worst at the error memory ``u_err_0``
in the upper right corner, and 1.69% on VSS, worst at a clock buffer in the
lower left, both under the 3% limit per rail (run record Compact 03). The grid
therefore needs no straps beyond the 1.1 GHz design's.

Clock tree
~~~~~~~~~~

The trees are built as in the 1.1 GHz design: BUFx12 in LVT with a bound of
25 ps on skew, clock wires estimated on M5, a slew limit of 45 ps at every
clock pin at SS for the tree against the 60 ps that the clock check allows, the
memories' clock pins taken off the tree while it is built and hung on copies of
the nearest free leaf buffer afterwards, and buffers at the register clock's
root until the mean latencies on the crossing paths agree.

A memory's clock pin is at the top of its pin edge (the left edge in R0, the
right edge in MY), so in the upper set it lies 2 um below the core's top edge,
where the nearest free leaf can be 90 um away.
On the first layout the copy buffer halfway along that wire left 59.7 ps of
slew at ``u_dbk_a2``'s clock pin at SS (run record Compact 01). Where a copy
would stand more than 20 um from its pin, a second buffer 3 um from the pin now
takes the pin's 25 fF off the long wire, the copy stands 3 um from its leaf
buffer, so that the long wire hangs on the copy and not on the tree net above
it, and timing is repaired again. Six memories get one (the upper sets' five
and ``u_err_0``). On the final database the worst clock pin is the input of
``u_dbk_a2``'s pin buffer, at the end of 85 um of wire, with 55.7 ps of slew at
SS, 49.8 ps at TT and 47.3 ps at FF, under the 60 ps that the clock check
allows at every corner (run record Compact 03). That pin buffer is not part of
the tree that is built to 45 ps, and its wire is the longest memory clock
branch, since its memory's nearest free leaf is 88 um away.

The memories' clock arrives up to 65 ps after the registers' mean at SS
(memory clock pins 327.0 to 383.2 ps against a register mean of 318.4 ps), against
up to 38 ps on the current hand-off (361.8 to 391.1 ps against 353.3 ps, its
clock check). A later memory clock takes from the memory read budget
(909 - 30 - 240 = 639 ps before the skew) and adds to the data delay that a
memory input needs for hold (50 + 8 ps after the memory's own clock). Both are
closed by the flow's repair on the built tree, as for the other memories: the
pixel memory reads keep 125.9 ps of setup slack at SS and the pixel memory
inputs 18.7 ps of hold slack at FF on the final database (run record
Compact 03).

Spare cells
~~~~~~~~~~~

The spare stage of the hand-off runs on the derivative's final database, after
the hold repair and the ECO round on the route. It places complete clusters of
the hand-off's mix (12 cells) on a lattice in the fill's free sites, channels
included, until every standard cell is within 20 um of one. The clusters come
on top of the starting area, which they do not enter. Spare flops stay off the
scan chains with their clock and inputs tied, and every spare cell counts in
the SLVT share, the area and the instance count. On Compact 03 the stage placed
71 clusters (852 cells, 99.4 um2, 1.39% of the standard cells), with every
cell within 16.6 um of one.

What stays as in the 1.1 GHz design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, LANES, the constraints of both modes, the port budgets, the reset
lengths and the two fixed latencies are unchanged, so ``bench_sb_cycles`` is
the hand-off's figure against the 17,900-cycle goal. Synthesis runs at 909 ps
without xp33 cells. Setup is signed off at SS and hold at FF, TT and SS, in
both the functional and the scan shift mode. Scan has eight chains stitched by
location, chain 7 with the register-clock flops and a lockup latch. SLVT stays
at most 32% of cells, the static drop limit 3% per rail, and signals route on
M1 to M7.

The project's own checks of the 1.1 GHz design apply with the derivative's
plan in place of the notched one. The floorplan check holds a plain rectangle
(no routing obstruction, rows over the whole core but the macro halos, where a
strip narrower than a halo between a halo and the core's edge counts with the
halo, since the tap step drops those rows), the
width within one site of 1.2 times the height, the starting utilization within
1% of 62%, the die at most 39,000 um2, the memory arrangement above, no cell
in a macro halo, each port on its edge and range with none on the top or left
edge, signals on M1 to M7, and the scan chains. The other checks (scan shift
through every chain, the four-state reset, the SLVT share, no banned cell, the
spare clusters and the clock tree's slew and skew at every corner and mode)
run unchanged on the derivative's databases.


Performance counters
--------------------

The counters database adds five performance counters to the current hand-off,
the metal-change database, so that rate control software and the SoC's
bring-up can see where the engine's time goes. They measure the superblock
interval at the result stream (the figure that the testbench's sustained
workload reports as ``bench_sb_cycles``), the cycles lost to result
back-pressure and the cycles in which either pixel stream could have sent a
beat and did not. Every count is defined on port events, in the interface
specification's section Performance counters, so the reference model does not
change. No other register, field, reset value, port, result beat or latency
changes.

Unit
~~~~

The counters stand in a unit of their own, ``perf_counters``, on ``clk``. It
samples the same port values that the interface defines its events on: the
engine's ``dbk_ready``, ``src_ready``, ``res_valid`` and ``res_last``
registers, the ``dbk_valid``, ``src_valid`` and ``res_ready`` inputs, and the
register file's enable. A count adds 1 at each edge that samples its event, so
the events need no registers of their own.

==================  ====  ==============================================================
Register            Bits  Contents
==================  ====  ==============================================================
``since_last``      32    Edges from the last ``res_last`` transfer, 1 after it, stops at all ones
``interval_armed``  1     A ``res_last`` transfer has been seen since the last clear
``above_max``       1     ``since_last`` is above ``interval_max``
``interval``        32    RES_INTERVAL
``interval_max``    32    RES_INT_MAX
``stall_count``     32    RES_STALL
``dbk_wait``        32    DBK_WAIT
``src_wait``        32    SRC_WAIT
``clear_seen``      1     The clear pulse at the edge before, not reset
``read_data``       32    Counter read data, on ``reg_clk``
==================  ====  ==============================================================

At a ``res_last`` transfer ``interval`` takes ``since_last``, and
``interval_max`` takes the larger of itself and ``since_last``, when
``interval_armed`` is 1. ``since_last`` then restarts at 1 and
``interval_armed`` is set. Because ``since_last`` counts the transfer's own
edge, it holds the interval itself and no adder stands in front of the
interval registers. A 32-bit magnitude compare in front of the maximum did not
fit in the core clock cycle on the placed database, so ``above_max`` keeps the
comparison edge by edge instead: ``since_last`` rises by one at a time and
``interval_max`` changes only at a transfer, so ``since_last`` passes the
maximum exactly at the edge at which it equals it. The flag is 0 after a
clear, a reset or an armed transfer, and 1 after the first transfer. Every count adds 1 only below all ones, so it stops
there. A comparator of each count with all ones is cheaper than a 33rd bit and
keeps the register at the stated value.

``interval`` and ``interval_max`` change once a superblock, so they run on a
clock gate of their own (``u_gate_interval``, as the design's other gates, with
``scan_en`` as its test enable). Its enable is a ``res_last`` transfer, a clear
or the registered core reset, so the gate is open while the reset is low, as
for every other gate. The other counts change in most cycles under load and
are not gated.

The register file gets one register, ``perf_clear``, which is loaded like the
error clear pulses: it is 1 for the one ``reg_clk`` cycle after the edge at
which a write of 1 to CNT_CTRL[0] takes effect. Both ``clk`` edges of that
cycle see it, and the unit clears at the first one, when ``clear_seen`` is
still 0. ``clear_seen`` has no reset, so that a pulse whose first edge falls
in the last edge of a core reset still clears once and not again at its second
edge. The pulse and the enable cross from ``reg_clk`` to ``clk``, and the
counts from ``clk`` to ``read_data``, as single-cycle paths of ``clk`` like the
other signals between the clocks.

A read is served from ``read_data``. At the ``reg_clk`` edge that accepts a
read address, ``read_data`` takes the addressed counter, or 0 at any other
address, at the same edge as the register file's own read data register takes
its value, which is 0 at the counter addresses. ``axil_rdata`` is the OR of the
two. The register file's read path is thus unchanged, and the counter values
cross to ``reg_clk`` as single-cycle paths of ``clk``, like STATUS and COUNT.
The OR adds one gate to the AXI4-Lite output budget of 1818 - 900 - 30 =
888 ps. ``read_data`` and ``perf_clear`` clear on the registered register
reset, and every count, ``since_last`` and ``interval_armed`` on the
registered core reset.

The unit adds 195 flops on ``clk``, 32 on ``reg_clk`` and one in the register
file, and one clock gate. No timing exception is added.

No simulation reaches the top of a 32-bit count, so a formal proof on the unit
covers it. It proves by induction, on the z3 solver, that no count wraps, that
a count at all ones stays there until a clear or a core reset, that below it a
count adds exactly 1 at its event and holds otherwise, that the interval
registers change only at a ``res_last`` transfer, a clear or a reset, that the
maximum is never below the interval, that a clear pulse clears once at its
first edge, that the register reset leaves the counts, and that the read data
register holds the addressed count or 0. ``make counters-formal`` runs it,
and ``make counters-formal-faults`` shows it failing on mutated copies of the
unit. An own bench outside the sign-off bench also sets the counts near the top
through the unit's registers and checks the stop at the register interface
(``make counters-top-bench``).

Change on the hand-off database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and testbench changes are patches that make applies to a copy, on top
of the metal change's patches. The frozen RTL, the locked testbench and model
and the metal change's patches stay as they are, so every earlier database
is rebuilt unchanged. The change needs far more flops than the 81 spare flops,
so it is taken as an all-layer ECO on the routed metal-change database. The
unchanged logic keeps its cells, names, places and wires, the new cells go
into free sites, and only the touched nets are routed again. The outline,
macros, pins and pin order do not move.

- The patched copy is synthesized with the frozen design's script and settings
  without xp33 cells. The patch to the hand-off netlist is derived from that
  netlist by a script. Registers and ports are matched by their RTL names,
  every register input and output port of the new netlist is compared with
  the hand-off's by simulation of both netlists from the same random register
  and port values and then proved, and the cone of each new or changed one is
  taken from the new netlist back to the first existing register or port. A
  start net is reused only where a proof shows it equal. Start cells that then
  drive nothing are removed, and an output port keeps its buffer, whose input
  moves to the new logic.
- The fill is removed. The new cells are placed at the mean of their
  connected pins, and legalized into free sites with two free sites on either
  side and every start cell held, the spare clusters included. The deblocked
  and source wait counts stand beside the stream ready registers, since their
  inputs leave 559 and 429 ps. Fill goes back into the gaps after routing.
- The metal change used clusters 11 and 34, so 2,269 cells of the
  metal-change database lie more than 20 um from a complete cluster. The
  change places two new complete clusters in free sites beside them, so that
  every standard cell, the new ones included, lies within 20 um of a complete
  cluster again.
- The new flops are swapped for scan flops and join the chains by location:
  the 33 ``reg_clk`` flops join chain 7 ahead of its lockup latch, and the 195
  core flops chains 0 to 6 by location, so that these seven end within one
  flop of each other. The chains held 1,267 to 1,269 cells, so chain 7 ends
  5 or 6 longer than the others. A scan enable leaf takes at most four new
  pins.
- The new flops and the new clock gate hang on nearby leaves of the existing
  trees, which are not rebuilt, at most six new pins on a leaf, and the rest
  in groups of at most 12 on a buffer beside a leaf. The gate's flops hang on
  two levels of buffers behind it. The clock-pin slew limit of 60 ps holds at
  every corner and mode.
- Before routing, the new logic is sized and buffered on placement estimates
  with every start cell and clock net held, since synthesis sized it for wires
  that it could not see.
- The touched nets are routed globally and in detail with every other wire
  held, with no router violation. The routed repair round for setup, hold and
  slew then aims at the hand-off's own worst setup slack on the flow's
  extraction, and may size the new logic and the start logic cells on paths
  that miss, but no start buffer, inverter, flop, memory, clock tree or spare
  cell.

The equivalence check proves the final netlist equal to the patched RTL in the
functional mode.

Targets
~~~~~~~

The counters database is signed off in its own configuration at the limits of
the 1.1 GHz design. Its own targets are those that the metal change held
(setup at SS at least +15 ps and hold at FF at least +5 ps in both modes) and,
against the metal-change database, at most 2% of its 64,945 standard cells
(1,298, fill, taps and decaps not counted) moved, removed or resized, with the
added cells, rerouted nets, changed mask layers and the changed-instance share
reported. Every standard cell lies within 20 um of a complete spare cluster,
the chain lengths differ by at most 6 flops, and the clock-pin slew stays
under 60 ps at every corner in both modes. No banned instance, SLVT at most
32% of cells, a static drop of at most 3% per rail, ``bench_sb_cycles`` at
11,310, eight full-scan chains and coverage of at least 90% of lines and
branches with the patches stand as for the hand-off.
