# Every row piece ends in a tap cell, so the short rows in the channels and above the
# memory columns meet the tap rule as well as the long ones.
tapcell \
  -distance [expr { $::env(TAP_RULE) - 5 }] \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
