Counters 04: overflow buffers on the earliest leaf in reach
===========================================================

Counters 03 failed the port skew of the new registers that hang in groups on a buffer beside a
clock leaf: the buffer's delay comes on top of its leaf's arrival. The clock stage now takes,
for each such group, the leaf with room whose driver has the earliest arrival on placement
estimates among those with a sink within twice the reach, and the nearest one only where none
qualifies (``eco/counters_clock.tcl``). The layout was built as a trial variant
(``COUNTERS_LAYOUT_VARIANT=counters7``) and judged by the flow's timing, the own clock check and
sign-off's clocks group alone (``--only clocks`` with the layout variable pointed at it).

=====================================  ==================  ==================
Figure                                 Counters 03         Counters 04
=====================================  ==================  ==================
Port skew at SS, limit 45.45 ps        55.5 ps, 72 over    51.1 ps, 51 over
Latest register clock at SS (clk)      413.9 ps            408.7 ps
Setup at SS, flow's extraction         +6.2 ps             +6.0 ps
Hold at FF, flow's extraction          +7.4 ps             +7.4 ps
Start cells moved, removed, resized    189, 11, 369        2, 11, 37
Worst clock-pin slew at SS             54.8 ps             54.8 ps
=====================================  ==================  ==================

.. code-block:: text

   fail port_skew/func/SS/clk: 0.051105 ns (at most 0.04545), u_counters.dbk_wait[3]$_SDFFE_PP0P_/CLK at 0.4002, mean 0.349; 51 of 874 port registers over

The earlier leaves take 4 ps off the latest new registers, and the routed repair had far fewer
start paths to mend (50 start cells changed against 524), but 51 new registers remain over the
limit, the latest 51 ps after the mean. A buffer stage costs 30 to 37 ps at SS, so a new
register behind one meets the limit only on a leaf that arrives at least 10 ps before the mean,
and there are too few such leaves near the counters. The own clock check's watch still finds
``clear_seen`` and ``since_last[8]`` 30 to 37 ps after their leaf's registers.

Final DEF of the trial ``f909edd4``. This flow is now the default, so ``make counters`` builds
this database. No whole sign-off run has been made on it, and neither have the other own checks.
