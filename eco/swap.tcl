read_db $::env(ECO_START)
source $::env(ECO_SCRIPTS)/common.tcl
source $::env(ECO_FASTROUTE)
set banned [read_banned $::env(ECO_BANNED)]
set reports $::env(ECO_REPORTS)

# Functions that the kit has only at xp33 take the kit's non-inverting twin of another drive
# and an inverter, or a wider cell, with an input tied to two pins where the twin has one
# input more. Each entry lists its cells, the twin first: a master without its Vt and, for each
# of its inputs, the banned cell's input or @N for the output of cell N. The last cell drives
# the output and keeps the banned cell's name.
set recipes {
  A2O1A1I {{OA221x2 {A1 A1 A2 B B1 A2 B2 B C C}} {INVx1 {A @0}}}
  AOI222 {{AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}} {INVx1 {A @0}}}
  AOI311 {{AO331x1 {A1 A1 A2 A2 A3 A3 B1 B B2 B B3 B C C}} {INVx1 {A @0}}}
  AOI321 {{AOI322xp5 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 C1 C C2 C}}}
  AOI32 {{AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2}} {INVx1 {A @0}}}
  AOI33 {{AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {INVx1 {A @0}}}
  AOI331 {{AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1}} {INVx1 {A @0}}}
  AOI332 {{AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}} {INVx1 {A @0}}}
  AOI333 {{AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}} {INVx1 {A @0}}}
  OAI222 {{OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2}} {INVx1 {A @0}}}
  OAI311 {{OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B1 B3 B1 C1 C1}} {INVx1 {A @0}}}
  OAI32 {{OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2}} {INVx1 {A @0}}}
  OAI321 {{OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C}} {INVx1 {A @0}}}
  OAI322 {{OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2}} {INVx1 {A @0}}}
  OAI33 {{OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3}} {INVx1 {A @0}}}
  OAI331 {{OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1}} {INVx1 {A @0}}}
  OAI332 {{OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2}} {INVx1 {A @0}}}
  OAI333 {{OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3}} {INVx1 {A @0}}}
}

proc kit_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "kit cell $name not found"
  }
  return $master
}

proc rebuild { inst recipe vt } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if { ![dict exists $pins Y] } {
    error "$name has no output net"
  }
  odb::dbInst_destroy $inst

  set outputs {}
  set last [expr { [llength $recipe] - 1 }]
  set index 0
  set added {}
  foreach cell $recipe {
    lassign $cell family pin_map
    set master [kit_master ${family}_ASAP7_75t_$vt]
    if { $index == $last } {
      set cell_name $name
      set output [dict get $pins Y]
    } else {
      set cell_name ${name}_eco_$index
      set output [odb::dbNet_create $block ${name}_eco_net_$index]
      lappend added $cell_name
    }
    set new [odb::dbInst_create $block $master $cell_name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach {pin source} $pin_map {
      if { [string match @* $source] } {
        set net [lindex $outputs [string range $source 1 end]]
      } elseif { [dict exists $pins $source] } {
        set net [dict get $pins $source]
      } else {
        error "$name: input $source of the banned cell is not connected"
      }
      [$new findITerm $pin] connect $net
    }
    [$new findITerm Y] connect $output
    lappend outputs $output
    incr index
  }
  return $added
}

# swaps
set before [snapshot]
set start_banned [count_banned $banned]
remove_fillers
global_route -start_incremental

set resized {}
set rebuilt {}
set added {}
set rebuilt_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $banned $master] } {
    continue
  }
  lassign [dict get $banned $master] vt family replacement
  if { $replacement ne "-" } {
    if { ![$inst swapMaster [kit_master $replacement]] } {
      error "[$inst getName]: $master could not be swapped for $replacement"
    }
    dict incr resized "$family -> [lindex [split $replacement _] 0]"
  } elseif { [dict exists $recipes $family] } {
    set recipe [dict get $recipes $family]
    lappend rebuilt_names [$inst getName]
    lappend added {*}[rebuild $inst $recipe $vt]
    dict incr rebuilt "$family -> [join [lmap cell $recipe { lindex $cell 0 }] { + }]"
  } else {
    error "[$inst getName]: no cell of another drive and no rebuild for $master"
  }
}

set summary [open $reports/eco_swap.txt w]
foreach {title counts} [list "swapped for the next drive" $resized "rebuilt from other cells" $rebuilt] {
  set total 0
  dict for {swap count} $counts {
    puts $summary [format "swap %-40s %6d" $swap $count]
    incr total $count
  }
  puts $summary [format "swap %-40s %6d" "$title, in all" $total]
}
puts $summary [format "swap %-40s %6d" "cells added" [llength $added]]
puts $summary [format "swap %-40s %6d" "banned cells at the start" $start_banned]
close $summary
set file [open $reports/eco_rebuilt.txt w]
puts $file [join [concat $rebuilt_names $added] \n]
close $file

legalize $before
set touched [touched_nets $before]
set unrouted [unroute $touched]
filler_placement [fill_masters]
global_connect
write_db $::env(ECO_PLACED)

route_changed $reports/eco_swap_drc.rpt
check_placement
set left [count_banned $banned]
set summary [open $reports/eco_swap.txt a]
puts $summary [format "swap %-40s %6d" "nets routed again" $unrouted]
puts $summary [format "swap %-40s %6d" "banned cells left" $left]
close $summary
puts [exec cat $reports/eco_swap.txt]
if { $left > 0 } {
  error "$left banned cells are left"
}
write_db $::env(ECO_OUT)
