Route 06: netlist of make synth
===============================

Once the top level was in, ``make synth`` wrote the first netlist of the whole RTL at its own
settings: 50,574 logic cells (50,667 with buffers and ties), 10,142 flops and 6,506.0 um2 at
six lanes. The flow ran on it from the floorplan, on 8 threads, first on the committed
floorplan and then, in a scratch build, on the trial floorplan of route 03 with every other
setting as committed. Figures rest on the typical-only memory views and are estimates.

Committed floorplan
-------------------

The clock tree and the global route closed as before. At global route ``make timing-grt``
read +20.5 ps setup at SS and +7.6 ps hold at FF, with 32 tracks over the derated capacity and
none over the full. Detailed
routing again left the 10 violations of route 03 at the five ``rd_out[0]`` pins of set a, and
the final report cannot run. The build folder of the project holds this state.

Trial floorplan
---------------

Timing from ``make timing-STAGE``, worst slack in ps, with every TNS at 0. The final database
times as the routed one.

============  =====  =======  ========  ========  ========  =======  =======  =======
Stage         Mode   Clock    Setup SS  Setup FF  Setup TT  Hold SS  Hold FF  Hold TT
============  =====  =======  ========  ========  ========  =======  =======  =======
clock tree    func   clk      +20.8     +192.1    +137.4    +18.1    +5.2     +11.0
clock tree    func   reg_clk  +150.5    +270.1    +228.6    +25.9    +6.7     +16.1
clock tree    shift  clk      +4646.4   +4818.6   +4760.9   +18.1    +5.2     +11.0
clock tree    shift  reg_clk  +4874.5   +4909.3   +4894.9   +25.9    +6.7     +16.1
global route  func   clk      +12.7     +201.7    +143.2    +20.4    +6.4     +11.9
global route  func   reg_clk  +36.3     +234.0    +165.7    +25.2    +6.0     +15.6
global route  shift  clk      +4638.3   +4813.2   +4754.1   +20.4    +6.4     +11.9
global route  shift  reg_clk  +4872.2   +4908.8   +4893.8   +25.2    +6.0     +15.6
routed        func   clk      +15.9     +219.6    +149.7    +18.9    +4.6     +11.6
routed        func   reg_clk  +72.2     +252.1    +190.9    +25.5    +7.1     +16.0
routed        shift  clk      +4644.8   +4819.0   +4760.5   +18.9    +4.6     +11.6
routed        shift  reg_clk  +4873.3   +4907.8   +4893.5   +25.5    +7.1     +16.0
============  =====  =======  ========  ========  ========  =======  =======  =======

The tightest setup path at SS runs into the lane's sum stage
(``g_lane[1].u_lane.s2_sec_constrained[6][2]`` to ``s3_sum[9]``, +15.9 ps). The tightest
hold end at FF is the write data of ``u_src_a1`` from ``u_writer.src_pixels[81]`` (+4.6 ps),
0.4 ps inside the repair's margin but not failing, so no ECO round was run.

Sign-off's timing and clock checks (``--only slack,clocks``) passed on the final DEF: setup
+23.8 ps at SS, hold +4.3 ps at FF, port registers at most 11.1 ps from the mean, clock-pin
slew 25.7 ps at TT.

Clock trees, from the project's clock check on the final database and the port registers from
``make timing-final``:

=======  ======  =============  =======  ===============  ========================
Clock    Corner  Insertion      Skew     Worst tree slew  Port registers from mean
=======  ======  =============  =======  ===============  ========================
clk      SS      278 to 303 ps  25.3 ps  44.9 ps          12.4 ps (45.5 allowed)
clk      TT      207 to 227 ps  19.5 ps  36.2 ps          10.3 ps
clk      FF      166 to 183 ps  16.5 ps  32.8 ps          9.1 ps
reg_clk  SS      292 to 303 ps  11.6 ps  28.5 ps          1.2 ps (90.9 allowed)
reg_clk  TT      217 to 226 ps  9.1 ps   21.6 ps          1.1 ps
reg_clk  FF      175 to 183 ps  7.8 ps   19.3 ps          1.0 ps
=======  ======  =============  =======  ===============  ========================

Layout, with the time and memory of each step:

=======================  ======  ===========  =====  ======================  =================  =========  ===========
Stage                    Cells   Cell area    SLVT   Overflow (derated)      Router violations  Wall time  Peak memory
=======================  ======  ===========  =====  ======================  =================  =========  ===========
synthesis (4 threads)    50,667  6,506.0 um2  11.8%  -                       -                  50 s       1.2 GB
floorplan and placement  -       -            -      -                       -                  49 s       1.1 GB
clock tree               56,692  7,801.2 um2  13.3%  -                       -                  16 s       1.4 GB
global route             58,418  7,903.0 um2  13.0%  25 tracks in 25 gcells  -                  11 s       1.4 GB
detailed route and fill  58,418  7,903.0 um2  13.0%  -                       0                  11 s       1.9 GB
final report and GDS     58,418  7,903.0 um2  13.0%  -                       0                  18 s       1.2 GB
=======================  ======  ===========  =====  ======================  =================  =========  ===========

Every row is filled and the taps stay, signals stay on M2 to M7, and the project's Vt check
reads 12.96% SLVT. Hold buffers from the tree and global-route repairs number 3,060. The
routed picture (``runs/layout.png``) is of this database.

Not checked: the KLayout deck of the flow, the rest of sign-off, IR drop from the bump feed
and power. The deck, run whole and flat on the GDS of route 05, was still in the front-end
rules (line 186 of 561) after 46 minutes at 14 GB, and was stopped. Sign-off checks windows of
the die instead.
