define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $::env(ECO_SCRIPTS)/common.tcl
source $::env(ECO_FASTROUTE)
source $::env(ECO_RC)
set reports $::env(ECO_REPORTS)

set banned [read_banned $::env(ECO_BANNED)]
ban_cells $banned
set_dont_use [get_lib_cells DFFHQx4_ASAP7_75t_*]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The clock tree stays where it stands: its buffers and gates are locked while repair
# legalizes the cells that it adds or resizes.
set tree {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![$inst isBlock] && ![dict exists $tree [$inst getName]] } {
      dict set tree [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}
puts "repair: [dict size $tree] clock tree cells locked"

set before [snapshot]
remove_fillers
source $::env(ECO_REPAIR_HOOK)
dict for {name status} $tree {
  [$block findInst $name] setPlacementStatus $status
}
write_db $::env(ECO_REPAIRED)

# fill and supplies
filler_placement [fill_masters]
global_connect
check_placement
set left [count_banned $banned]
puts "repair: [llength [touched_nets $before]] nets changed, $left banned cells"
if { $left > 0 } {
  error "$left banned cells are left"
}
write_db $::env(ECO_OUT)
