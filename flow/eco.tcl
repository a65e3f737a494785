define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DESIGN)
source $::env(FLOW_RC)
source $::env(FLOW_FASTROUTE)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $reports/eco_before.spef
read_spef -corner slow $reports/eco_before.spef
read_spef -corner fast $reports/eco_before.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# cells and nets as routed
proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [cell_state $inst] [signal_nets $inst]]
}

global_route -start_incremental

# cells that an updated kit bans
if { [info exists ::env(FLOW_BANNED)] && $::env(FLOW_BANNED) ne "" } {
  set_dont_use $::env(FLOW_BANNED)
}

# The HB delay cells serve hold only, and stay out of the setup repair.
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# A hold buffer can leave a long net over the slew limit. Where the flow asks for it, slew
# and load are repaired after the hold repair, with the HB delay cells kept out, and hold is
# repaired once more.
if { [info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN) eq "1" } {
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Unchanged cells are locked while the new and resized ones are legalized, so that only
# these move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0 0] eq [[$inst getMaster] getName]
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins were added, removed, resized or moved lose their wires and are routed
# again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [cell_state $inst] } {
    foreach net [signal_nets $inst] {
      dict set touched $net 1
    }
    if { [dict exists $before $name] } {
      foreach net [lindex [dict get $before $name] 1] {
        dict set touched $net 1
      }
    }
  }
}
dict for {name state} $before {
  if { [$block findInst $name] eq "NULL" } {
    foreach net [lindex $state 1] {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added, $rerouted nets routed again"

# fill ahead of the router, as in the flow
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect

global_route -end_incremental
detailed_route -output_drc $reports/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_placement
write_db $::env(FLOW_ECO_DESIGN)
write_sdc $::env(FLOW_ECO_SDC)

# timing of the result on fresh extraction
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $reports/eco_after.spef
read_spef -corner slow $reports/eco_after.spef
read_spef -corner fast $reports/eco_after.spef
report_worst_slack -max
report_worst_slack -min
