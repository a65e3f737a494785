Route 01: clock trees
=====================

The first trees were built on the placement of placement 05 (the same netlist, 55,523 cells
placed). ``clk`` reaches 9,693 registers, most of them behind the four clock gates next to the
clock pins, and the twelve memories. ``reg_clk`` reaches the 451 registers of the register
file. Both trees use BUFx12 in LVT, clock wires are estimated on M5, and the skew bound is
25 ps. The figures below are the flow's own after its repair, with both corners in one
session and placement parasitics. They rest on the typical-only memory views and are
estimates.

Register clock
--------------

Built alone, the register clock's tree is four levels deep against eight for the core clock,
and it reached its registers at 166 to 173 ps against 307 to 324 ps. The shadow registers of
the scheduler load from register-file flops on every frame start, and the status goes the
other way, so the early register clock took its 145 ps straight out of hold on those paths.
Before repair the worst was -119.2 ps at ``u_sched.shadow[155]``, and hold repair put in
1,936 buffers.

The tree hook now inserts BUFx12 buffers at the root of ``reg_clk``, one at a time, until the
mean latency of the register-file flops on crossing paths (398) meets that of the core flops
on them (526) within half a buffer. Seven buffers of about 18 ps each closed the gap, and hold
buffers fell to 1,061.

Memories
--------

The memory clock pins leave the clock before the tree is built. Afterwards each memory gets
a copy of the nearest leaf buffer of the free-running ``clk`` tree, on that buffer's input
net. Three points decided the final form:

- A first search counted clock gates as registers, and put ``u_err_0`` on the net that feeds
  the gates, 125 ps ahead of the registers. The search now counts edge-triggered flops only.
- With the copy next to the leaf buffer, the memory pins (25 fF each) saw up to 106 ps of
  slew at 55 um. With the copy at the pin, every memory saw 28 ps and a latency within 15 ps
  of the registers' mean.
- Left on the clock during the tree, as the stock flow does, the memories were not given a
  tree of their own, but their pins raised the whole tree's insertion delay by 45 ps.

====================================================  ==========  ============  ============  =========  ========
Tree                                                  clk (ps)    reg_clk (ps)  Hold buffers  Setup WNS  Hold WNS
====================================================  ==========  ============  ============  =========  ========
Memories hung after the tree, reg_clk alone           307 to 324  166 to 173    1,936         +16.6 ps   +5.7 ps
Memories on the clock, reg_clk balanced by 9 buffers  351 to 369  balanced      1,127         +16.5 ps   +5.4 ps
Memories hung after the tree, reg_clk balanced        307 to 324  balanced      1,061         +16.8 ps   +5.1 ps
====================================================  ==========  ============  ============  =========  ========

The last row was kept. ``make timing-cts`` (one corner a session, as sign-off times) then read
+16.8 ps setup at SS and +5.1 ps hold at FF on ``clk``, ``reg_clk`` at a mean of 320.5 ps
against 314.6 ps for ``clk`` at SS, and the port registers within 14.9 ps of the mean (45.5 ps
allowed). Every register had a tree, and the largest register clock-pin slew at TT was
28.1 ps. The slew inside the tree was not checked here: route 04 found it over the limit.
