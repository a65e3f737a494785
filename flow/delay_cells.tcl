# The HB delay cells are kept for hold repair after the clock tree. During placement the
# sizer takes them for the smallest buffers, and a port buffer sized down to HB1xp67 costs
# 170 ps on its own.
set_dont_use [get_lib_cells */HB*]
