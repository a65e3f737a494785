Verification
============

The CDEF strength search engine is verified against a reference model written in SystemVerilog from the
CDEF Strength Search Engine Specification (section Function), the CDEF Strength Search Engine Interface and
the CDEF filter and direction search of the AV1 specification (section 7.15). The model predicts every beat
of the result stream and the value of every register. A self-checking testbench drives the ports of
``cdef_search``, rebuilds each superblock from the beats that the engine accepted, and compares each result
beat with the model's.


Reference model
---------------

``model/cdef_model_pkg.sv`` is one package of functions and classes, with no DPI, so that any SystemVerilog
testbench can import it. It imports ``cdef_pkg`` for the descriptor, strength pair and configuration types.

======================  ===============================================================================
Part                    Contents
======================  ===============================================================================
``find_direction``      Line sums, the eight costs, the best direction (first of the largest) and the
                        variance of one 8x8 luma block
``variance_class``      The 4-bit class of a variance, and ``adjust_strength`` for the luma primary
                        strength
``filter_pixel``        One pixel of the CDEF filter from its 5x5 neighbourhood and availability:
                        primary and secondary taps, constrain with damping, rounding, and the clamp range
                        that starts at the centre pixel
``cdef_superblock``     The deblocked planes with their 2-pixel border, the source planes and the
                        descriptor; tap availability from the edge flags and valid size; packing to and
                        from stream beats
``score_plane``         Block errors and the total of one plane for one strength pair; skipped and
                        unscored blocks read 0
``search``              Band, short list, luma grid, chroma grid, refinement and best pairs of one
                        superblock, returned as ``cdef_search_result``, which gives the result beats
``cdef_registers``      The register file: reads, writes with strobes and clamping, SLVERR while commit
                        is set, W1C, and the status fields that the core owns
``cdef_core``           The shadow set, the copy at a frame start, wait_commit with drop counting, and
                        the pairing of deblocked and source parts by sequence number
======================  ===============================================================================

Model cases
~~~~~~~~~~~

The model is checked on its own before it judges the design. ``tests/cases/`` holds text files of inputs and
expected values. Every expected value was derived by hand from the rules of the specification. The
direction costs of the larger block patterns were summed by a separate calculation written from the same
formulas, never by the model. ``tests/model_cases_tb.sv`` reads the files,
runs the model on each case and fails on any mismatch (``make model-cases``, 347 checks). With the DR6
expected value changed to the faulty 510 it failed with two mismatches and exit status 1.

==================  ===========================================================================================
File                Cases
==================  ===========================================================================================
``filter.txt``      DR6 (chroma, damping 3, strengths 1 and 1, centre 500, taps 510, source 503 gives 503);
                    luma primary strength for variance classes 0, 1 and 13; rounding of a negative sum and of
                    a sum of -8; overshoot clamped to the highest tap; unavailable taps left out of the clamp
                    range; primary taps of each of the eight directions; secondary taps of directions 1 and 6;
                    primary tap weights 4 2 and 3 3; variance classes at every boundary; adjusted strengths
``direction.txt``   A flat block, edges along each of the eight directions, a checkerboard that ties
                    directions 0 and 4, weak, strong and full-range edges (classes 1, 8 and 13), and a single
                    outlier
``superblock.txt``  Interior superblock whose border taps are used (DR11); each frame edge alone and all four;
                    a 40-pixel-wide superblock at the right edge; a 48-line superblock at the bottom edge with
                    its block errors and total (DR1), and the same without the edge flag; the chroma clamp
                    against taps below the frame; the luma primary strength set by the block's variance class
``stream.txt``      A full result stream from isolated outliers: skipped block, band on a threshold, four luma,
                    four chroma and four refinement candidates with an improvement in the last pass; a chroma
                    tie; variance statistic and short list, on and below the threshold; quantizers below, on
                    and above each threshold; refinement order around an interior pair, from a corner pair,
                    and refinement that ends because every neighbour was scored
``registers.txt``   Reset values, clamping and byte strobes, ignored address bits 1:0, unmapped and read-only
                    addresses, SLVERR while commit is set, the copy at a frame start, drops after a core reset
                    until a commit at a frame start, a register reset that leaves the core state, and pairing
                    with the part that is behind discarded, across the wrap of the sequence number
==================  ===========================================================================================


Testbench
---------

``tb/cdef_search_tb.sv`` (top ``cdef_search_tb``, with the runs in ``tb/cdef_search_tests.svh``) holds one
``cdef_search`` instance named ``dut`` with default parameters. It needs no DPI and writes no file.

The clock period comes from ``+period_ns`` (0.909 ns). ``reg_clk`` has exactly twice the period and rises with
every other rising edge of ``clk``. The bench drives its inputs only at falling edges of ``clk``. It judges a
rising edge from its own inputs as they stand and from the outputs sampled at the falling edge before, so no
check depends on the order in which the simulator runs processes at a clock edge.

Stimulus
~~~~~~~~

Superblock images are drawn per 8x8 block as oriented waves of random direction, period and amplitude on a
random base level. The source image is the clean wave and the deblocked image adds uniform noise, so that the
best direction and the best strength differ from block to block. Two knobs set the noise and the amplitude,
from flat to strongly textured. Border pixels continue the pattern, and padding pixels are random. Outside the
frame the runs put extreme values (0 or 1023), which must have no effect.

The stream drivers send a descriptor and the pixel beats of each superblock, with random gaps where a run asks
for them. Other drivers send malformed superblocks: a spurious last, a short or a long part, stray pixel beats,
a descriptor in mid-part and a descriptor with last. ``res_ready`` stalls at random where a run asks for it.
The AXI4-Lite driver sends address and data together or in either order, and stalls ``bready`` and ``rready``.

Checks
~~~~~~

=====================  ======================================================================================
Check                  Rule
=====================  ======================================================================================
Result stream          Every beat equals the model's, with ``res_first`` on the header and ``res_last`` on
                       the final beat only. A mismatch stops the run with the superblock's sequence number,
                       the beat index, and both beats decoded by field.
Superblock accounting  Each accepted deblocked and source part is rebuilt from the accepted beats and paired
                       as the interface states (beat count errors, drops to the next descriptor, discard of
                       the part that is behind). Each pair is scored, or dropped while wait_commit is set.
                       No result may arrive that the model does not expect, and none may be missing at the
                       end of a run.
Registers              Every read is compared with the register model, and every write response with the
                       model's (OKAY or SLVERR). STATUS, COUNT, ERROR and CTRL are compared when the
                       engine is idle.
Stream protocol        A stalled result beat keeps its value until taken, unless a core reset clears it.
AXI4-Lite protocol     A stalled response keeps its value. No response arrives without a request, and
                       RRESP is always OKAY.
Resets                 After an edge that sampled ``rst_n`` low, ``dbk_ready``, ``src_ready`` and
                       ``res_valid`` are low. After an edge that sampled ``reg_rst_n`` low, every AXI4-Lite
                       ready and valid is low. A beat or request offered on the edge that first samples a
                       reset is not counted as accepted.
Watchdog               Each run has a cycle limit, and stops with ``BENCH FAIL`` when it is reached.
=====================  ======================================================================================

The run prints ``BENCH PASS`` as its last line when every check held. ``+trace`` prints part completions,
superblock starts, results and register writes.

Start of a superblock
~~~~~~~~~~~~~~~~~~~~~

The core samples enable and commit when it takes a full buffer set, an edge that the ports do not show. The
model takes a superblock when both its parts are complete and enable is set. The runs therefore change
enable, commit or the pending set only where no complete superblock waits to start, or they hold the model's
start until the engine has answered (the commit run). A run that breaks this rule would fail with a result
computed from the wrong set, never pass wrongly.


Runs
----

Each run is selected by its plusargs. All twelve together simulate about 364,000 ``clk`` cycles in 2.8 s,
against the 40 s that sign-off allows (sign-off's bench check in the coverage run of section Coverage, on
commit 53b724e). The workload run gives 11,310 cycles per superblock
against the goal of 17,900.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - Four superblocks back to back, every block coded, 8 luma and 4 chroma candidates and 4 refinement
       passes, with no gap and no back-pressure. Fails unless each result ran all 4 refinement passes.
       Prints ``FIGURE sb_cycles N``, the largest interval between the last result beats of consecutive
       superblocks. It is also the activity run for power.
     - Throughput goal, power activity
   * - ``+test=random +seed=1``, ``+seed=2``
     - Three frames of three superblocks with random sets committed at each frame start, random sizes,
       edges, skip masks, quantizers and images, random gaps on both pixel streams, valid withdrawn before
       a transfer, random values in every ignored bit, and stalls on the result stream and on the write and
       read responses
     - DR1, DR5, DR7 at random
   * - ``+test=frame_edges``
     - Superblocks at each frame corner, 48-line and 40- and 8-pixel-wide superblocks at the frame edge,
       skip masks on in-frame rows only, extreme pixels beyond the frame, an interior superblock whose border
       differs strongly from its inside, and an interior superblock of valid width 48 without an edge flag
     - DR1, DR11
   * - ``+test=qbands``
     - A different number of luma and chroma candidates in each band, quantizers 0, 39, 40, 119, 120, 199, 200
       and 255 against thresholds 40, 120 and 200, and flat superblocks in every band whose variance statistic
       (about 64) is below the threshold of 100. Their short list of two cuts the luma lists of bands 2 and 3,
       equals that of band 1 and is longer than that of band 0. Then three equal thresholds leave bands 1 and
       2 empty.
     - DR7, grid pruning
   * - ``+test=clamp_centre``
     - A flat area of 510 with outlying centre pixels of 500 (source 503), chroma pair 1 and 1 at damping 3,
       then outliers above the area, then single taps 32 to 34 off the area, one in each 5x5 window, at
       damping 6 with secondary strength 16, so that one tap alone sets a clamp limit in every lane
     - DR6
   * - ``+test=registers``
     - Reset values, random writes with random byte strobes and clamping, ignored address bits, unmapped and
       read-only addresses, each order of address and data, a read and a write to one address at eight
       relative offsets, SLVERR on the pending set while commit is set, the copy at a frame start, and the
       three ERROR bits set by stream errors and cleared one at a time
     - DR15, register map
   * - ``+test=commit``
     - A set written and committed while a superblock runs, refused writes while commit is set, a superblock
       without a frame start that keeps the old set, writes repeated across the edge at which the copy clears
       commit (the first OKAY must follow the copy), and a set committed while a frame-start superblock waits
       behind a running one
     - DR5, DR15
   * - ``+test=stream_errors``
     - A spurious ``dbk_last`` at beat 300, a short deblocked part, a long source part, stray pixel beats on
       both streams, a descriptor in mid-part, a descriptor with last on each stream, a short source part,
       and a core reset while the deblocked stream is one superblock ahead of the source stream
     - DR3
   * - ``+test=stream_errors``, its last part in the error clear databases' bench only
     - After a core reset, for each ERROR bit with the other two set, a write of 1 to that bit with
       ``bready`` high, and a new error of the same kind whose edge falls one ``clk`` edge before, at and
       after the edge W at which the write takes effect. The run checks that the error fell at the intended edge and that the read
       was accepted at the first ``reg_clk`` edge after the response, then reads ERROR there and 30 cycles
       later. An error before W must read cleared, at W or after it set, and the other two bits set.
     - EC1
   * - ``+test=reset_core``
     - A result held back by ``res_ready`` until the summary of the next superblock waits for the result
       stream, a core reset while a result is half sent under back-pressure, with beats offered on both pixel
       streams at the edge that first samples the reset and in the first cycle after release; drops until a
       frame-start superblock with a new commit, with COUNT and STATUS; SLVERR while the new commit is
       pending; a reset at a superblock boundary while the next descriptor is held off
     - DR2, DR12, DR13, DR16
   * - ``+test=reset_reg``
     - A register reset while a superblock runs and the next waits, with a read and then a write offered on
       the edge that first samples the reset and a read in the first cycle after release. The running
       superblock finishes and the next does not start until software enables the engine again.
     - DR2
   * - ``+test=reset_both +verilator+rand+reset+2``
     - From a random start state, both resets together at their minimum lengths (``rst_n`` low for 4 ``clk``
       edges, ``reg_rst_n`` for 3 ``reg_clk`` edges), each alone in mid-superblock, both together in
       mid-superblock, and each reset at each of the first 12 ``clk`` cycles of a write of enable and commit
     - DR4


Mutants
-------

Sign-off's mutants check runs the twelve runs on a netlist of the RTL with one drawn fault switched on at a
time, and a mutant is caught when some run fails. The bench reaches the design through its ports only, since
sign-off's design check refuses a ``bind`` or a hierarchical name into ``dut``. A fault that changes no port
therefore survives every run.

The run ``signoff run signoff/cdef_search.toml -j 6 --only lock,design,bench,mutants --out
build/signoff/mutants-tb`` caught 27 of the 30 mutants drawn from the whole design (90 %, at least 85) and 18
of the 20 drawn from the control logic (90 %, at least 70). One more was set aside by sign-off's rule. The
draw was the one that had left six survivors before the third superblock of the clamp_centre run was added.
The table gives each of those six.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Outcome
   * - ``filter_lane.sv:203``, lane 5, bit 5 of a negative clamp group lost where its first tap sets it
     - Caught by clamp_centre. Its third superblock, on a new set with damping 6 and pairs of secondary
       strength 16, holds single taps 32 to 34 off a flat area of 510, one in each 5x5 window. One tap
       alone then sets the clamp limit of its side, in every tap position and every lane.
   * - ``sram_256x64.sv:10``, write enable of error memory 1 stuck at 1
     - Survives, as no port can differ. Each read of memory 1 also writes a stale word, but the read returns
       the word from before the write, and every word that a result reads was written by the luma grid of
       that superblock first.
   * - ``clock_gate.sv:8``, enable of the lane clock gate stuck at 1
     - Survives, as no port can differ. The lanes are clocked while idle, and the accumulator takes their
       errors only through its own valid pipe. The specification (section Modes, scan and clock gating)
       states that the gate stops the lane clock, but only a probe inside the design can see it.
   * - ``window_reader.sv:150``, pending set stuck at 0
     - Survives as equivalent. The pending registers keep a start taken in the first cycle of cmd_idle. The
       scheduler registers its starts from cmd_idle, so each arrives in the second cycle, when at_last is
       already set, and the pending path is never taken.
   * - ``window_reader.sv:201``, kind loaded in every cycle
     - Survives as equivalent. The scheduler changes cmd_kind only together with cmd_start, and the reader
       takes each start at the next edge, so kind already equals cmd_kind.
   * - ``candidate_sched.sv:439``, chroma total written in every cycle
     - Survives as equivalent. The chroma sum and its index change only in the cycle before the write pulse,
       so the extra writes store the value already held. A core reset at the edge of a Cr pass total leaves
       a new value in one word, which the next superblock writes again before its summary is taken.

Probes bound into the clock gate and error memory cells, which keep their names in the flattened netlist,
failed every run on the lane clock gate and error memory mutants and passed every run on the RTL. Sign-off's
design check failed the bench for the two binds, so the probes were taken out.


Coverage
--------

The run ``signoff run signoff/cdef_search.toml -j 6 --only lock,design,bench,coverage,mutants --out
build/signoff/coverage-tb`` on commit 53b724e covered 1260 of 1272 lines (99.1 %) and 558 of 564 branches
(98.9 %) with the twelve runs. Its mutants check caught the same 27 of 30 and 18 of 20 mutants as the run of
section Mutants, with the same survivors. The qbands run reaches the grid pruning, the stream_errors run the
source part's descriptor with last and its pixel beat at a boundary, and the reset_core run a summary that
waits for the result stream.

Six branches stay uncovered, and no sequence at the ports after a reset reaches them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Point
     - Reason
   * - ``candidate_sched.sv:225``, else of ``issue_ok`` in the sweep state
     - The sweep state follows the prepare state, which is entered from idle after a reset or after the
       finish state found no pass in flight. The window reader is then idle and ``cmd_start`` is low.
   * - ``candidate_sched.sv:276``, refinement wait for luma results
     - The wait starts when the last Cr pass is issued, and at least one Cb pass of 216 read cycles lies
       between it and the last luma pass, since the chroma count is at least 1. A luma result arrives about
       12 cycles after the last read of its pass.
   * - ``candidate_sched.sv:314``, default state
     - The state register holds only the 13 named states once reset. Codes 13 to 15 could only come from the
       start state of the reset_both run, which sign-off's fixed seed draws without them.
   * - ``window_reader.sv:162``, start held as pending
     - This needs a start in the first cycle of ``cmd_idle``. The scheduler registers its starts from
       ``cmd_idle``, so each start arrives in the second cycle, when ``at_last`` is set.
   * - ``window_reader.sv:423`` and ``429``, fine shift of 3
     - A shift of 3 needs an odd column or source offset. Column offsets start at 0, or 2 for the sweep, and
       step by 6 or 8 modulo 12. Source offsets start at 0, 4 or 8 and step by 4, 6 or 8 modulo 12. Every
       offset is therefore even once the first command has started, and only an odd start value of an
       offset register could give the shift before it.


Own checks
----------

Sign-off measures timing, power, drop and the layout checks. The checks below cover what it does
not measure. Each one has a bad input that sign-off plants as a release fault in a copy of the
build, and the check must fail on it. A trial of the nine faults with ``--only faults`` caught
every one, and each check passed on the clean copy.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Rule
     - Fault
   * - ``check-floorplan``
     - Utilization, the notch clear, pins on their sides, memory places and orientation, scan
       chains and routing layers of the placed design and the flow's settings
     - A memory turned over in the placed database
   * - ``scan-shift``
     - A pattern shifts through every chain of the layout's netlist with the length and polarity
       that the stitching gave
     - One chain input taken from two flops up, so that the chain is one flop short
   * - ``reset-x``
     - No control output is unknown after either reset alone or both, from an unknown and from
       random start states
     - The result valid register's data input left undriven
   * - ``clock-check``
     - Clock skew and insertion per clock, corner and mode, and at most 60 ps of slew at every
       pin of each tree
     - The clock buffer with the most sinks made a BUFx2
   * - ``vt-share``
     - At most 32% of the standard cells in SLVT
     - Every RVT cell made SLVT
   * - ``check-kit`` (ECO)
     - The updated layer RC and extraction rules differ from the kit's in the M1 to M7
       capacitances alone, each exactly 1.10 times the kit's
     - The copies scaled by 1.2 (``make check-kit-faults`` also tries M8 scaled)
   * - ``check-banned`` (ECO)
     - No xp33 cell in the ECO's DEF or netlist
     - The frozen DEF and netlist in place of the ECO's
   * - ``check-frozen`` (ECO)
     - Die, rows, memories and pins as in the frozen DEF, and cells changed beyond the xp33 swaps
       and their inverters at most 5% of the frozen cells
     - A memory and a pin moved by one step, and separately one standard cell in ten moved by one
       site

The ECO also runs the frozen design's clock, SLVT, scan shift and reset checks on its own
database, at the updated layer RC and extraction rules (``make eco-checks``).

The leakage recovery has its own checks, each with a release fault in its configuration.
``check-lp`` finds no cell added, removed or moved, no master changed but for its threshold,
and no threshold lowered, and the NETS, SPECIALNETS, VIAS and blockage sections unchanged
against the kit-update database; its fault moves one cell in ten by a site. ``lp-banned``
counts xp33 cells, and fails on the frozen layout put in the recovered one's place. The clock
and scan checks run on the recovered database (``lp-clock-check``, ``lp-scan-shift``), with the
frozen design's faults planted there. ``check-footprints`` decides which cells may change
threshold, and ``check-footprints-faults`` shows it leaving out a cell whose pin was moved in a
copy of the LVT LEF. ``lp-targets`` holds the SS standard-cell leakage to 25% below the
kit-update database's, on ``make power-corners``.

The spare cells have their own checks, each with a release fault in their configuration.
``check-spare`` reads the spare-cell DEF against the recovered one and fails when a cluster lacks
a cell of the mix or has one of the wrong master, when a spare input is off its cluster's tie net
or a tie net loads anything else, when a spare output is loaded, when a standard cell lies more
than 20 um, Manhattan, from the centre of every complete cluster, or when a start cell other than
fill is moved, turned, resized or removed, a start net's connections change, or a cell other
than fill and spares is added. Its faults remove one spare cell, untie one input, load one
output with a design net, remove the cluster whose loss leaves a cell farthest away, and move one
start cell by a site; ``make check-spare-faults`` plants all five in scratch copies. The frozen
design's clock, SLVT, scan shift and reset checks run on the spare-cell database
(``make spare-checks``). The scan check also fails on a scan flop that is on no chain and is no
spare, so the spare flops are counted outside the chains while the chain lengths are held to the
stitch report.

The metal change is verified on patched copies of the RTL, the reference model and the
testbench (``eco/metal``), with the frozen files unchanged. The model predicts header bit 45 in
every header, the testbench compares it there, and fails a header whose bit is 1 without the
frame-start flag, a first result after a core reset whose bit is not 1, or bits 47:46 not 0.
Directed checks in the registers, commit, stream-error and reset runs hold the bit of named superblocks to the
value that the interface states, whatever the model predicts. Sign-off's bench, coverage,
mutants and gate-level checks of the metal-change configuration run on those copies.
``check-metal`` reads the metal-change DEF against the spare-cell DEF and the patched netlist. It
fails when a component or a design pin other than those the change table names differs from the
start, when a used spare cell has an input on a tie or an unused one changed, when the new flop
is not clocked from the tree under the descriptor register's root, when it is not on a scan link
from a scan flop to a scan flop, or when the next state of a register behind a used spare cell
differs from the patched netlist's, exhaustively over its cut points. Its faults leave a used
input on its tie, leave the flop's clock tied, leave the flop out of its chain with the link
restored, and move one start cell by a site; ``make check-metal-faults`` plants all four in
scratch copies. The scan check counts the flops that the change joins to a chain, and the clock
check holds the new flop's arrival within 10 ps of its leaf's other registers' at every corner
and mode (``make metal-checks``).

An extra bench beside the locked one (``tb/extra``) covers two cases that no run of the testbench
aims at: a register reset while commit is 1, and a core reset at the copy. It drives the ports
alone, takes expected scores from the reference model of the copy under test, and runs on the
metal-change, grade and compact copies of the RTL (``make extra-bench-metal``,
``make extra-bench-fast`` and ``make extra-bench-compact``, run in ``make metal-checks``,
``make fast-checks`` and ``make compact-checks``). Both resets are held at their minimum
lengths, and every low edge checks that the domain's ready and valid outputs are low.

- Register reset while commit is 1, with the core idle and with a frame-start superblock waiting
  behind a running one. Commit, enable and the pending set read their reset values in the first
  cycle after release, the waiting superblock does not start, the running one finishes with the
  old set, and after enable alone the next frame start scores with the old set and bit 45 at 0.
  A sweep of 34 steps moves the filling beat one ``clk`` cycle at a time across the edge that
  clears the register file, and each step must show one of the two outcomes that the interface
  allows, copied whole or not started, with both seen across the sweep.
- Core reset at the copy, in a sweep of 24 steps over the edge that takes a frame-start superblock
  with commit at 1, in two phases against ``reg_clk``. Enable is kept, commit may read 0 or 1 but
  must be 1 where the filling beat was refused, STATUS, COUNT and ERROR read as the interface
  states, a pending write is refused exactly when commit reads 1, and the next frame start scores
  with bit 45 at 1 with or without a new commit, as commit read.

The bench prints its count of checks (3,066 on each copy) and fails under 2,969, the fewest that
a passing run can count. It failed on three bad copies of the RTL: commit kept over a register
reset (20 checks failed), the pending set cleared one edge before commit (10), and bit 45 blind
to the copy that a core reset forces. The release fault ``extra_bench_commit_kept`` plants the
first. A core reset during the copy acknowledgement that leaves wait_commit clear was not caught,
since the later reset edges set it again and no port differs. The bench uses its own models of
the two memories, because the kit's models merge a write into the old word.

The 1.2 GHz grade and the compact derivative run the metal change's patched RTL, model and
testbench unchanged, each with its own synthesized netlist and layout. Sign-off's bench,
coverage, mutants and gate-level checks of their configurations run on their copies, and the
extra bench runs on their RTL. The release fault ``compact_extra_bench_commit_kept`` plants the
commit fault in the derivative's copy.

Two checks of the hand-off run outside sign-off's faults. ``make check-views`` reads a view set
back, and ``make check-views-faults`` shows it failing on bad copies of one: a pin moved to the
top edge, an obstruction in the notch, a hole in the core's cover, a port missing from the LEF and
from a Liberty file, a Liberty file cut short, an unknown cell in the netlist, a net left out of
a SPEF, a SPEF missing, metal in the notch of the GDS, a shape on an unnamed GDS layer, an SDC
view that sources the sign-off installation, one that leaves a port without its delay, and one
with a budget 5 ps off. On the compact derivative's views (``make compact-check-views-faults``)
the notch copies give way to a pin moved to the top edge, one moved to the left edge, a source
pin moved under the deblocked columns and a hole in the core's cover on M2, and the reference
copy passes there too. ``make power-corners`` gives every database's power at SS, TT and FF, and
fails when a corner or group is missing, when the activity annotates under 95% of the pins, or
when the TT total lies more than 2% from sign-off's. ``make power-corners-faults`` shows it
failing on the frozen design's activity cut to its first 20,000 entries (8.1% of the pins
annotated) and on limits that give the memories no stated power (34% under sign-off's figure).


Counters bench
--------------

The counters copy's testbench patch (``eco/counters/tb.patch``) was written from the interface
specification's section Performance counters alone. The bench counts the five counters itself
from the port events at every ``clk`` edge, and checks every read of 0x040 to 0x054 in every run
against that count as it stood after the edge before the one that accepted the read. Every run
ends with a read of all five. The sign-off bench allows twelve runs, so the counters' cases run
inside the existing ones, after each run's own checks, and the workload's traffic is unchanged
(``bench_sb_cycles`` 11,310).

==============================  ===============================================================
Run                             Counters' cases
==============================  ===============================================================
random, seeds 1 and 2           Random gaps, back-pressure and register stalls over six
                                superblocks, enable off for 2,500 edges, reads of every counter
                                while it counts
registers                       A clear beside a read, writes that clear nothing, a clear at byte
                                address 0x043, reads of 0x03C, 0x058 and 0x05C, a clear while
                                commit is 1
reset_core                      The interval and its maximum around clears and core resets, then
                                core resets of minimum length with reads at 16 offsets and clears
                                from 3 edges before to 5 after the reset
reset_reg                       Register resets in mid-count, an access in the first cycle after
                                each, and writes to CNT_CTRL cut by a register reset in three
                                orders of address and data at ten offsets
reset_both                      All counters after each of the 24 resets in the cycles of a CTRL
                                write
other runs                      The final read
==============================  ===============================================================

The stop at 0xFFFFFFFF is out of reach of a simulation from reset, so an own bench
(``tests/counters_top_tb.sv``, ``make counters-top-bench``, 46 checks) sets RES_STALL, DBK_WAIT,
SRC_WAIT and ``since_last`` near the top through the unit's registers and checks the stop and the
restart after a clear at the register interface. It reaches into the design, which the sign-off
bench may not. Copies of the RTL with the stop taken out of RES_STALL and of DBK_WAIT each failed
it with 4 checks, and the same copies passed every sign-off run, as expected.

Twenty faulty copies of the counters RTL, made after the bench was written, were each caught by
at least one run or by the top-of-range bench, in the project's simulator: a clear at the second
edge or at both edges, a clear that ignores the strobe or is refused while commit is 1,
``clear_seen`` reset by the core reset, counts without their condition, the source wait on the
deblocked valid, an interval one edge long, the maximum as the last interval, the armed flag
kept through a clear or a core reset, a transfer at the clear edge that arms, counters cleared by
the register reset, a core reset one edge long, a swapped read multiplexer, a cut write that
does not clear, and the three stops at the top. Four of the twenty were made on an earlier
version of the unit's RTL.


Counters proofs
---------------

No simulation reaches the top of a 32-bit count, so the performance counters
are proved formally on the patched copy of the unit. ``make counters-formal``
runs the proofs and ``make counters-formal-faults`` runs the counters proof on
mutated copies, each of which must fail it. The counts are defined in the
interface specification, section Performance counters, and the unit in the
design specification, section Performance counters.

Model
~~~~~

The wrapper derives ``clk`` and ``reg_clk`` from the formal clock, so that
every other rising edge of ``clk`` is a rising edge of ``reg_clk``. Yosys turns
every flop and the clock gate's latch into logic on the formal clock. The kit's
clock gate cell is replaced by a latch model, in which ENA is latched while CLK
is low and GCLK is CLK and (latched ENA or SE).

The engine's ready, valid, last and registered core reset signals are
registers on ``clk`` that may take any value at any edge. The enable, the
registered register reset and the clear pulse are registers on ``reg_clk``.
The clear pulse is never high for two ``reg_clk`` cycles running, which the
register file proof shows. ``scan_en`` is 0. The read handshake and address
are free at every step.

The checks of each edge's change start with the second ``clk`` edge, the
first at which the clear pulse of the edge before is known. The checks that
rely on the interval history start at the first core reset or clear, since
the counts have no defined value before one.

Proofs
~~~~~~

================  ==================================  ==========================================
Proof             Engine                              Shows
================  ==================================  ==========================================
counters prove    smtbmc with z3, k-induction over    Every property below, for any length
                  20 formal clock steps               of run
counters cover    smtbmc with z3, 24 steps            A count held at the top, a clear of
                                                      non-zero counts, intervals, a non-zero
                                                      read and a read of 0 after a clear
                                                      can be reached
regfile prove     abc pdr, traces replayed on z3      The clear pulse is never high for two
                                                      ``reg_clk`` cycles running after a
                                                      register reset, and the register file
                                                      reads 0 at 0x040 to 0x057
regfile cover     smtbmc with z3, 16 steps            A clear pulse can be reached
================  ==================================  ==========================================

The counters proof holds the following at every ``clk`` edge.

- RES_STALL, DBK_WAIT, SRC_WAIT and the count of edges since the last
  ``res_last`` transfer stay at 0xFFFFFFFF once there. Below it each adds
  exactly 1 at its event and holds otherwise.
- At a ``res_last`` transfer after the first since the last clear or core
  reset, RES_INTERVAL takes the number of edges since the previous one, or
  0xFFFFFFFF when that is 2^32 or more, and RES_INT_MAX takes the larger of
  itself and the new interval. A 64-bit count of edges that stops at its own
  top serves as the reference. Neither register changes at any other edge,
  apart from a clear or a core reset.
- RES_INT_MAX is never below RES_INTERVAL.
- Every count is 0 after each edge that samples the registered core reset low
  and after the first edge that samples a clear pulse, and no interval is
  started there. The second edge of the pulse counts as usual.
- The register reset changes no count.
- At a ``reg_clk`` edge the read data register takes 0 if the registered
  register reset is low, and otherwise the addressed count as it was after the
  ``clk`` edge before, or 0 at any other address, when a read address is
  accepted. It holds otherwise.

Fault copies
~~~~~~~~~~~~

==============================  ==================================================
Copy                            Mutation
==============================  ==================================================
stall_count_wraps               RES_STALL adds 1 at the top and wraps
since_last_wraps                The count of edges since a transfer wraps
interval_off_by_one             RES_INTERVAL takes one edge more
maximum_on_wrong_condition      RES_INT_MAX is compared with RES_INTERVAL
clear_on_both_edges             Both edges of the pulse clear
clear_seen_reset_by_core        The core reset clears ``clear_seen``
gate_misses_clear               The interval clock gate does not open for a clear
register_reset_clears_counts    The register reset clears the event counts
wait_without_enable             DBK_WAIT counts while enable is 0
transfer_at_clear_arms          A transfer at the clearing edge starts an interval
read_address_swapped            A read of RES_STALL returns DBK_WAIT
clear_pulse_held                The register file holds the clear pulse high
register_file_answers_counters  The register file decodes 0x040 to 0x07F as its own
==============================  ==================================================

Limits of the proofs
~~~~~~~~~~~~~~~~~~~~

The proofs do not cover scan mode, clock skew or the timing of the
single-cycle crossings between the clocks. Nor do they cover the OR of the two
read data registers at ``axil_rdata`` or the register file's decode of a write
to CNT_CTRL.


Not covered
-----------

- Only ``LANES`` = 6 is simulated, since sign-off runs the testbench with the default parameters.
- ``scan_en`` is held at 0, so the clock gates' test enable and the scan ports are not exercised here.
- The start edge of a superblock is not visible, so a commit, enable change or register reset at that exact
  edge is not aimed at. The commit run reaches the copy edge only through repeated writes.
- An ERROR clear at the edge of a new error of the same kind (a row of the interface's table of requests
  that meet) is tested in the error clear databases' bench alone, since the earlier RTL loses the error.
  A core reset during a copy and a register reset while commit is 1 are tested
  by the extra bench only, on the RTL at the default ``LANES``, from a known start state and at the
  minimum reset lengths. The shadow set's reset values after a core reset during a copy cannot be seen at
  the ports, since every superblock is dropped until a copy replaces them, and are not checked.
- The extra bench finds the start edge of a superblock from busy and COUNT 200 cycles after the filling
  beat. Both copies start two ``clk`` edges after it, which is inferred, not seen.
- The metal change's testbench patch labels a superblock of the reset_reg run as "started after a register
  reset while commit is 1", but commit had already cleared at that point. The patch is locked with the
  testbench, so the label stays.
- Sequence numbers exactly 2^15 apart, where each part counts as behind the other, are not sent.
- Throughput is measured for the worst case only, and power activity comes from the workload run alone.
