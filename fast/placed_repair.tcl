# The detailed placement step reads no dont_use list, so without this the repair would size
# cells down to the xp33 drives that the updated kit bans.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/placed_repair.tcl
