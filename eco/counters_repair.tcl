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

# The kit-update ECO's repair round, with two more holds. Repair gives each input on a tie
# net a tie cell of its own, which would undo the spare clusters' ties, so tie cells and
# their nets are kept. And every placed cell that repair may not size is locked, the clock
# tree among them, so that the legalization of repair cells moves no other cell.
set kept 0
foreach inst [$block getInsts] {
  if { [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] } {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set_dont_touch [get_nets [string map {\\ {}} [[$iterm getNet] getName]]]
      }
    }
    incr kept
  }
}
# The new logic may still be sized, since no start cell depends on its place or size.
set free {}
set file [open $::env(COUNTERS_NEW_CELLS)]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name master kind
  if { $kind in {logic buffer tap} } {
    dict set free $name 1
  }
}
close $file
if { [dict size $free] == 0 } {
  error "no new logic cell in $::env(COUNTERS_NEW_CELLS)"
}
# Start logic on a path that misses may be sized too, within the specification's share of
# changed start cells; the clock tree, the spare clusters and the memories stay locked.
set start_free 0
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $free [$inst getName]] } {
    continue
  }
  if { [is_physical [$inst getMaster]] } {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if { $::env(COUNTERS_REPAIR_START) && ![string match spare_* [$inst getName]]
       && ![regexp {^(BUF|INV|CKBUF|ICG|TIE|DFF|SDF|DHL|DLL|fakeram)} $master_name]
       && ![string match clkbuf* [$inst getName]] } {
    incr start_free
    continue
  }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
puts "repair: $kept tie cells kept, [llength $locked] cells locked, [dict size $free] new logic cells and $start_free start logic cells free to be sized"

set before [snapshot]
remove_fillers
source $::env(ECO_REPAIR_HOOK)
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
