CDEF Strength Search Engine Interface
=====================================

``cdef_search`` receives the deblocked and source pixels of each 64x64
superblock on two 128-bit streams and returns its errors on a 64-bit result
stream. Software configures it over AXI4-Lite on the register clock. The errors
and totals are computed as the CDEF Strength Search Engine Specification,
section Function, states, and the port timing is in its section Budgets.


Ports
-----

==================  ====  =====  =========  ==============================================
Port                Dir   Width  Clock      Description
==================  ====  =====  =========  ==============================================
``clk``             in    1                 Core clock, 909 ps
``reg_clk``         in    1                 Register clock, 1818 ps, edges aligned with
                                            every other ``clk`` edge
``rst_n``           in    1      clk        Core reset, active low, synchronous
``reg_rst_n``       in    1      reg_clk    Register reset, active low, synchronous
``dbk_valid``       in    1      clk        Deblocked beat valid
``dbk_ready``       out   1      clk        Deblocked beat ready
``dbk_data``        in    128    clk        Deblocked beat
``dbk_last``        in    1      clk        Last beat of a deblocked superblock
``src_valid``       in    1      clk        Source beat valid
``src_ready``       out   1      clk        Source beat ready
``src_data``        in    128    clk        Source beat
``src_last``        in    1      clk        Last beat of a source superblock
``res_valid``       out   1      clk        Result beat valid
``res_ready``       in    1      clk        Result beat ready
``res_data``        out   64     clk        Result beat
``res_first``       out   1      clk        First beat (header) of a result
``res_last``        out   1      clk        Last beat of a result
``axil_awvalid``    in    1      reg_clk    Write address valid
``axil_awready``    out   1      reg_clk    Write address ready
``axil_awaddr``     in    12     reg_clk    Write address
``axil_awprot``     in    3      reg_clk    Ignored
``axil_wvalid``     in    1      reg_clk    Write data valid
``axil_wready``     out   1      reg_clk    Write data ready
``axil_wdata``      in    32     reg_clk    Write data
``axil_wstrb``      in    4      reg_clk    Write byte strobes
``axil_bvalid``     out   1      reg_clk    Write response valid
``axil_bready``     in    1      reg_clk    Write response ready
``axil_bresp``      out   2      reg_clk    OKAY (0) or SLVERR (2)
``axil_arvalid``    in    1      reg_clk    Read address valid
``axil_arready``    out   1      reg_clk    Read address ready
``axil_araddr``     in    12     reg_clk    Read address
``axil_arprot``     in    3      reg_clk    Ignored
``axil_rvalid``     out   1      reg_clk    Read data valid
``axil_rready``     in    1      reg_clk    Read data ready
``axil_rdata``      out   32     reg_clk    Read data
``axil_rresp``      out   2      reg_clk    Always OKAY (0)
``scan_en``         in    1                 Scan shift enable, also the clock gates'
                                            test enable, 0 in functional mode
``scan_in``         in    8                 Scan chain inputs
``scan_out``        out   8                 Scan chain outputs, 0 until the chains are
                                            stitched
==================  ====  =====  =========  ==============================================

Every output is driven straight from a register, and no input has a
combinational path to any output. In the counters database ``axil_rdata`` is
the OR of two registers that are loaded at the same ``reg_clk`` edge, one of
them 0 (section Performance counters).

A beat or AXI4-Lite transfer takes place at a rising edge of its clock at which
valid and ready are both high. The engine's ready outputs may rise and fall at
any edge, and it does not need a sender to hold valid. Once the engine raises
``res_valid``, it holds the beat until the transfer, unless a core reset
intervenes. A pixel stream whose part of the set being loaded is complete holds
its ready low until the set is paired and the next set is free.


Pixel streams
-------------

Every beat of both pixel streams is 128 bits. Bit 127 is 1 in a descriptor beat
and 0 in a pixel beat. A pixel beat holds twelve 10-bit pixels in bits 119:0,
pixel n in bits 10n + 9 to 10n. Bits 126:120 of a pixel beat are sent as 0 and
ignored.

A deblocked superblock is one descriptor beat and 624 pixel beats, with
``dbk_last`` on the last pixel beat only. A source superblock is one descriptor
beat and 512 pixel beats, with ``src_last`` on the last pixel beat only.

Deblocked descriptor
~~~~~~~~~~~~~~~~~~~~

=========  ===================  ===================================================
Bits       Field                Values
=========  ===================  ===================================================
63:0       Skip mask            Bit 8 x by + bx for the 8x8 luma block (bx, by)
70:64      Valid width          Luma pixels, 8 to 64, a multiple of 8
71         Reserved             0
78:72      Valid height         Luma pixels, 8 to 64, a multiple of 8
79         Reserved             0
80         Left frame edge      1 when the superblock touches the left frame edge
81         Right frame edge     1 when it touches the right frame edge
82         Top frame edge       1 when it touches the top frame edge
83         Bottom frame edge    1 when it touches the bottom frame edge
84         Frame start          1 on the first superblock of a frame
87:85      Reserved             0
95:88      Quantizer index      0 to 255
111:96     Sequence number      Same on both streams for one superblock, and
                                increasing from one superblock to the next,
                                modulo 2^16
119:112    Superblock column
126:120    Superblock row
127        Descriptor marker    1
=========  ===================  ===================================================

Reserved bits are ignored. The last superblock row of a 2160-line frame has a
valid height of 48.

Source descriptor
~~~~~~~~~~~~~~~~~

=========  ===================  ===================================================
Bits       Field                Values
=========  ===================  ===================================================
95:0       Reserved             0, ignored
111:96     Sequence number      Equal to that of the matching deblocked superblock
119:112    Superblock column    Ignored
126:120    Superblock row       Ignored
127        Descriptor marker    1
=========  ===================  ===================================================

Deblocked beat order
~~~~~~~~~~~~~~~~~~~~

The deblocked superblock carries each plane with a 2-pixel border, row by row
from the top. Row r of a plane is y = r - 2, and pixel p of a row is x = p - 2.
Beat j of a row holds row pixels 12j to 12j + 11. Pixel beats are numbered w
from 0, after the descriptor.

=======  =========================  =============  ==============  ================
Plane    Rows                       Beats per row  Pixels per row  Beat w
=======  =========================  =============  ==============  ================
Luma     68 (y = -2 to 65)          6              72              6r + j
Cb       36 (y = -2 to 33)          3              36              408 + 3r + j
Cr       36 (y = -2 to 33)          3              36              516 + 3r + j
=======  =========================  =============  ==============  ================

Luma pixels 68 to 71 of a row are padding and are ignored. Pixels at
unavailable positions (beyond a frame edge whose flag is set) are ignored too.

Source beat order
~~~~~~~~~~~~~~~~~

The source superblock carries the pixels without border or row padding, luma
first. Beat w holds pixels 12w to 12w + 11 of this sequence.

=======  =========  ======================
Plane    Size       Pixel index
=======  =========  ======================
Luma     64 x 64    64y + x
Cb       32 x 32    4096 + 32y + x
Cr       32 x 32    5120 + 32y + x
=======  =========  ======================


Result stream
-------------

Each scored superblock gives one result. Results leave in the order in which
the superblocks are scored, and never interleave. A superblock dropped while
the engine waits for a commit gives no result.

=====================================================  ============  ====
Beats, in order                                        Count         Kind
=====================================================  ============  ====
Header, with ``res_first``                             1             0
Per luma grid candidate k < NL, its summary beat and   33 x NL       1
then its 32 block-error beats
Chroma summaries, k < NC                               NC            2
Refinement summaries, k < NR                           NR            3
Final beat, with ``res_last``                          1             4
=====================================================  ============  ====

A result is 2 + 33 NL + NC + NR beats, from 36 to 274. Bits not listed below
are 0.

Header (kind 0)

=========  ==================================================================
Bits       Field
=========  ==================================================================
15:0       Sequence number
23:16      Superblock column
30:24      Superblock row
35:32      NL, the number of luma grid candidates (1 to 8)
38:36      NC, the number of chroma candidates (1 to 4)
41:39      NR, the number of refinement passes scored (0 to 4)
43:42      Band
44         1 when the variance statistic is below the variance threshold
45         Copied, 1 when the core copied the pending set at the start of this
           superblock (metal-change database only, see below)
57:48      Variance statistic
63:60      Kind, 0
=========  ==================================================================

Header bit 45 is carried by the metal-change database alone. The frozen, ECO,
recovered and spare-cell databases give 0 there, as in every other unlisted
bit. The bit is 1 exactly when the core took this superblock with the
frame-start flag in its deblocked descriptor while commit was 1 before the
``clk`` edge at which it took the buffer set, which is the condition under which
it copies the pending set (see Configuration commit). It
is 1 on that superblock alone, and 0 on every later one until the next copy. A
commit written in the middle of a frame is taken at the next frame-start
superblock, whose header then has the bit at 1. Because a core reset sets
wait_commit, the first superblock scored after it is always a copied one and
has the bit at 1, whether the reset came between superblocks or in the middle
of one. The superblocks dropped before it give no result.

Summary (kind 1 luma grid, 2 chroma, 3 refinement)

=========  ==================================================================
Bits       Field
=========  ==================================================================
31:0       Total (for chroma, the sum over Cb and Cr)
35:32      Primary strength pri of the candidate
37:36      Secondary strength index sec of the candidate
42:40      Index within its kind
63:60      Kind
=========  ==================================================================

Block-error beat j (0 to 31) after luma summary k carries two blocks, with
bx = floor(j / 4) and by = 2 x (j mod 4). Skipped and unscored blocks read 0.

=========  ==================================================================
Bits       Field
=========  ==================================================================
31:0       Error of block (bx, by)
63:32      Error of block (bx, by + 1)
=========  ==================================================================

Final (kind 4)

=========  ==================================================================
Bits       Field
=========  ==================================================================
3:0        pri of the best luma pair
5:4        sec of the best luma pair
11:8       pri of the best chroma pair
13:12      sec of the best chroma pair
16         1 when the best luma pair came from refinement
19:17      Index of the best luma pair within its kind
22:20      Index of the best chroma pair
63:60      Kind, 4
=========  ==================================================================


Registers
---------

The registers have 32-bit data and a 12-bit byte address, with bits 1:0 of the
address ignored. RWP marks the pending set, which the core copies at a frame
start. Values written to a clamped field are stored clamped to its range, and
reads return the stored value.

=================  ============  =======  ===========================================  ======  ==========
Address            Register      Bits     Field                                        Access  Reset
=================  ============  =======  ===========================================  ======  ==========
0x000              ID            31:0     Identifier                                   RO      0x43444546
0x004              CTRL          0        enable                                       RW      0
\                                1        commit, set by writing 1, cleared by the     W1S     0
                                          core's copy
0x008              STATUS        0        busy, 1 from the take of a full set for      RO      0
                                          scoring until its totals pass to the
                                          result stream
\                                1        wait_commit, set by a core reset and         RO      1
                                          cleared by the next copy
\                                2        commit, as CTRL[1]                           RO      0
0x00C              ERROR         0        Deblocked beat count error                   W1C     0
\                                1        Source beat count error                      W1C     0
\                                2        Realignment drop                             W1C     0
0x010              COUNT         15:0     Superblocks scored, each counted as busy     RO      0
                                          falls, wraps
\                                31:16    Superblocks dropped while waiting for a      RO      0
                                          commit, each counted as its set is taken,
                                          wraps
0x020              DAMPING       2:0      Damping D, clamped to 3 to 6                 RWP     3
0x024              REFINE        2:0      Refinement passes, clamped to 0 to 4         RWP     0
0x028              QBAND         7:0      qthr0                                        RWP     0
\                                15:8     qthr1                                        RWP     0
\                                23:16    qthr2                                        RWP     0
0x02C              PRUNE         9:0      Variance threshold                           RWP     0
\                                19:16    Short count, clamped to 1 to 8               RWP     1
0x040              CNT_CTRL      0        clear, writing 1 clears every counter        W1      0
0x044              RES_INTERVAL  31:0     Result interval                              RO      0
0x048              RES_INT_MAX   31:0     Largest interval since a clear or reset      RO      0
0x04C              RES_STALL     31:0     Result stall cycles                          RO      0
0x050              DBK_WAIT      31:0     Deblocked wait cycles                        RO      0
0x054              SRC_WAIT      31:0     Source wait cycles                           RO      0
0x100 + 0x10 b     LUMA_LO(b)    5:0      Luma pair 0 of band b                        RWP     0
\                                13:8     Luma pair 1                                  RWP     0
\                                21:16    Luma pair 2                                  RWP     0
\                                29:24    Luma pair 3                                  RWP     0
0x104 + 0x10 b     LUMA_HI(b)    5:0      Luma pair 4, and pairs 5 to 7 at 13:8,       RWP     0
                                          21:16 and 29:24
0x108 + 0x10 b     CHROMA(b)     5:0      Chroma pair 0, and pairs 1 to 3 at 13:8,     RWP     0
                                          21:16 and 29:24
0x10C + 0x10 b     COUNTS(b)     3:0      Luma count, clamped to 1 to 8                RWP     1
\                                10:8     Chroma count, clamped to 1 to 4              RWP     1
=================  ============  =======  ===========================================  ======  ==========

A strength pair holds pri in bits 3:0 and the secondary index sec in bits 5:4.
The band b runs from 0 to 3. STATUS[1:0], ERROR, COUNT and the counters at
0x044 to 0x054 show core state, which a core reset returns to the values above
and a register reset leaves unchanged. Every other register takes its reset
value on a register reset. The registers at 0x040 to 0x054 exist in the
counters database alone. In every other database these addresses are unmapped.

These rules apply to every access:

- A write takes effect at the edge at which its response becomes valid, once
  both its address and its data have been accepted, in either order or
  together. A read returns the register value at the edge that accepts its
  address.
- The register file accepts the next write address and data after the
  previous write response has been taken, and the next read address after the
  previous read data have been taken.
- Each byte whose strobe bit is set is written, and the others keep their
  value. Clamping applies to the field after the merge.
- A write to an RWP register while commit is 1 is answered SLVERR and changes
  nothing. Every other write is answered OKAY, and reads are always OKAY.
- Writes to read-only registers and reserved bits are ignored, and reserved
  bits read 0.
- An unmapped address reads 0 and ignores writes, with OKAY.
- Writing 1 to an ERROR bit clears it, and a read that starts after the
  response of that write shows it cleared, unless the error has recurred.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Software changes the configuration by waiting until commit reads 0, writing the
pending set and then writing 1 to CTRL.commit. The core copies the whole
pending set into its shadow registers when it starts a superblock whose
descriptor has the frame-start flag while commit is 1, and commit then clears.
A register write never changes a superblock in progress, and every superblock
is scored with exactly one whole set.

The core samples enable and commit at the ``clk`` edge at which it takes a
full buffer set. A commit that is set at that edge or later waits for the next
superblock with the frame-start flag. This start edge is not visible at the
ports, so a testbench that commits close to it tells from the results which set
the superblock used. In the metal-change database, header bit 45 marks the
result of the superblock at which the copy took place.

With enable at 0 the core starts no superblock. The current one finishes, and
the streams stall once both buffer sets are full.

After a core reset the shadow set holds its reset values and wait_commit is 1.
With enable at 1, every superblock that arrives is consumed without a result
and counted in COUNT[31:16], until one with the frame-start flag arrives while
commit is 1. That superblock is copied and scored, and wait_commit clears.
Software must therefore commit again after a core reset.


Resets
------

Each reset must be held low for at least its minimum length, which the
specification states in section Resets. The ready and valid outputs of a domain
clear at the first edge that samples its reset low and stay low until the first
edge that samples it high. They may rise at that edge, so the first transfer
can take place at the next one. A beat or AXI4-Lite request whose handshake
falls on the edge that first samples a reset low is not accepted. The register
file's registers (enable, commit, the pending set and the clear pulse of
CNT_CTRL) clear at the second ``reg_clk`` edge that samples ``reg_rst_n`` low,
and the core's registers behind the port registers at the second ``clk`` edge
that samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 16 28 32 24

   * - Reset
     - Outputs held low
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - ``dbk_ready``, ``src_ready``, ``res_valid``
     - Both buffer sets, the superblock in progress and its result, the
       shadow set (to reset values), busy, ERROR, COUNT and the
       performance counters. wait_commit is set.
     - The register file, with enable, commit and the pending set
   * - ``reg_rst_n`` alone
     - ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid``,
       ``axil_rvalid``
     - enable, commit and the pending set (to reset values), and any AXI4-Lite
       transfer in progress, which gets no response
     - The core, with its shadow set, status, performance counters and
       buffers. It finishes its current superblock and its result, and
       starts no other.

After both resets the engine is as at power-up. Enable is 0, wait_commit is 1,
and software must write the configuration, commit it and set enable.

After a core reset each pixel stream drops pixel beats until the next
descriptor beat, without an error. A stream at a superblock boundary loses
nothing. A result cut by a core reset is not completed. The next result starts
with ``res_first``, and the receiver discards an unfinished result when
``res_first`` arrives.


Stream errors and pairing
-------------------------

A deblocked superblock that is not exactly one descriptor and 624 pixel beats,
with ``dbk_last`` on the last pixel beat alone, is a beat count error and sets
ERROR[0]. The same holds for a source superblock of one descriptor and 512
pixel beats, which sets ERROR[1]. The part being loaded is discarded in every
case.

================================================  =================================================
Error                                             Then
================================================  =================================================
A descriptor beat where a pixel beat was due      The descriptor starts a new superblock
A last too early, or no last on the final beat    The stream drops beats until the next descriptor
A pixel beat where a descriptor was due           The stream drops beats until the next descriptor
A descriptor beat with last set                   The stream drops beats until the next descriptor
================================================  =================================================

Pixel beats dropped this way set no further error.

Both streams load the same buffer set. When both parts of the set are complete
and their sequence numbers are equal, the set is full. When they differ, the
part with the lower sequence number is discarded, and its stream loads its next
superblock into the same set, which sets ERROR[2]. Sequence number a is lower
than b when (a - b) mod 2^16 is at least 2^15. When they differ by exactly
2^15, the deblocked part is discarded.


Performance counters
~~~~~~~~~~~~~~~~~~~~

The counters show where the engine's time goes, and each count is defined on
events at the ports. Clock edges below are ``clk`` edges. A cycle is counted at
the edge that samples its signals, so an event is the set of port values that
an edge samples, with ``dbk_ready``, ``src_ready``, ``res_valid`` and
``res_last`` being the engine's outputs before that edge. A result transfer is
an edge that samples ``res_valid`` and ``res_ready`` at 1.

==============  ==============================================================
Counter         Adds 1 at each edge that samples
==============  ==============================================================
RES_STALL       ``res_valid`` at 1 and ``res_ready`` at 0
DBK_WAIT        ``dbk_ready`` at 1 and ``dbk_valid`` at 0, while CTRL.enable
                is 1
SRC_WAIT        ``src_ready`` at 1 and ``src_valid`` at 0, while CTRL.enable
                is 1
==============  ==============================================================

CTRL.enable counts as the value that the register holds before the edge.
RES_INTERVAL is the number of edges from one result transfer with
``res_last`` at 1 to the next one, counting the second but not the first, so
two such transfers at edges a and b give b - a. It is set at every such
transfer after the first one since the last clear or core reset, and reads 0
until then. RES_INT_MAX is the largest value that RES_INTERVAL has taken since
the last clear or core reset, and is set at the same edge.

Every count is 32 bits and stops at 0xFFFFFFFF, where it stays until it is
cleared. The count of edges from the last ``res_last`` transfer stops there
too, so an interval of 2^32 edges or more reads 0xFFFFFFFF.

A write of 1 to CNT_CTRL[0] (strobe 0 set) clears every counter at the first
``clk`` edge after the ``reg_clk`` edge at which the write takes effect. That is
the edge at which ``axil_bvalid`` rises, or for a write cut by a register reset
the edge that first samples ``reg_rst_n`` low (Requests that meet). If that
``reg_clk`` edge is edge w, every counter is 0 after edge w + 1, events
sampled at edge w + 1 are not counted, and counting goes on from edge w + 2. A
``res_last`` transfer at edge w + 1 does not start an interval. CNT_CTRL is
never refused, since it is not a pending register, and reads 0.

A core reset clears the counters at every edge at which the registered core
reset is low, which is from the second edge that samples ``rst_n`` low to the
first edge that samples it high, both included. Counting goes on from the edge
after that, and a ``res_last`` transfer at or before the last of these edges
starts no interval. A register reset leaves the counters and their counting as
they are, apart from the enable that DBK_WAIT and SRC_WAIT read, which it
clears. A clear whose first ``clk`` edge falls within a core reset clears the
counters once, at that edge, so counting goes on from the edge after the later
of the clear's first edge and the reset's last edge.

A read of a counter returns the value that it holds after the ``clk`` edge one
cycle before the ``reg_clk`` edge that accepts the read address. A read whose
address is accepted at edge r thus counts the events sampled up to edge r - 1.
A read accepted at the ``reg_clk`` edge at which a clear takes effect (r = w)
returns the value before the clear, and the next possible one (r = w + 2)
returns the count of edge w + 2 - 1 = w + 1, which is 0.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A read whose address is accepted at the edge at which a write to the
       same address takes effect
     - The read returns the value before the write.
   * - A write to an RWP register at the edge at which the core's copy clears
       commit
     - SLVERR, nothing changes, because commit was 1 before that edge.
   * - A write of 1 to CTRL.commit at the edge at which the copy clears it
     - Commit reads 0 afterwards. The pending set has not changed, so nothing
       is lost.
   * - A commit as a frame-start superblock arrives
     - The copy takes place at that superblock's start if commit was 1 before
       it. Otherwise it waits for the next frame-start superblock.
   * - Enable written 0 as a superblock starts
     - The superblock starts if enable was 1 before its start edge.
   * - An ERROR clear at the edge of a new error of the same kind
     - The bit stays set. A clear removes every error before the ``clk`` edge
       at which its write takes effect, and none from that edge on. The edge
       of a beat count error is the ``clk`` edge that takes the offending beat,
       and that of a realignment the ``clk`` edge after the one that completes
       the later part. The databases before the error clear change lose an
       error at that edge.
   * - A register reset while commit is 1
     - The copy takes place whole, if the core starts a frame-start superblock
       at or before the ``clk`` edge at which the register file clears, or not
       at all. The pending set, commit and enable clear at the same edge, so
       no partial set is copied and no superblock starts after it.
   * - A register reset during a write
     - The write is abandoned without a response. A write whose address and
       data were both accepted before the edge that first samples
       ``reg_rst_n`` low takes effect at that edge, since the register file
       clears only at the next ``reg_clk`` edge, and gets no response. A
       write of 1 to CNT_CTRL[0] then clears the counters as stated in
       Performance counters.
   * - A core reset during a copy
     - The shadow set holds reset values and wait_commit is 1. Commit reads 0
       if the register clock saw the copy's acknowledgement before the reset,
       and then software commits again. Otherwise it reads 1, and the next
       frame-start superblock takes the same set.
   * - A core reset while commit is 1 and no copy is under way
     - Commit stays 1, and the first frame-start superblock after the reset
       takes the set.
   * - A result beat or AXI4-Lite response transferred at the edge that first
       samples its reset low
     - The receiver has taken it. A final result beat taken there completes
       its result.
