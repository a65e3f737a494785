foreach lib $::env(LP_LIBS) {
  read_liberty $lib
}
read_db $::env(LP_START)
source $::env(LP_SCRIPTS)/common.tcl
source $::env(LP_RC)
set guard $::env(LP_GUARD)
set banned [read_banned $::env(LP_BANNED)]

# The wires stay as they are, so one extraction serves every round.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(LP_RCX)
write_spef $::env(LP_SPEF)
read_spef $::env(LP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LP_SDC)
set_propagated_clock [all_clocks]

# cells whose three flavors share size, pins and obstructions
set same {}
set file [open $::env(LP_FOOTPRINTS)]
while { [gets $file line] >= 0 } {
  dict set same $line 1
}
close $file

# Candidates are the LVT and SLVT standard cells off the clock tree. A cell that drives a
# clock pin is part of the tree and stays; the memories have no flavor.
set next {SL L L R}
set candidates {}
set start {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if { ![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    continue
  }
  set name [get_full_name $cell]
  dict set start $name $master
  if { $flavor eq "R" || ![dict exists $same $base] } {
    continue
  }
  set tree 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if { [sta::is_clock $pin] } {
      set tree 1
    }
  }
  if { !$tree } {
    dict set candidates $name $cell
  }
}
puts "lp: [dict size $candidates] LVT and SLVT cells off the clock tree are candidates"

proc worst_setup { } {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $ends 0] slack]
}

# worst setup slack of the paths through a cell
proc cell_slack { cell } {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# cells that drive the inputs of the given cells
proc drivers_of { cells } {
  set found {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set found [get_full_name [$driver instance]] [$driver instance]
        }
      }
    }
  }
  return [dict values $found]
}

proc swap { cell master } {
  replace_cell $cell [lindex [get_lib_cells $master] 0]
}

puts [format "lp: start, worst setup %.2f ps, guard band %s ps" [worst_setup] $guard]

# Rounds from the most slack down: every candidate whose paths keep the round's slack moves one
# step up in threshold; then swaps on paths that fall under the guard band, or that lie next
# to them, are undone until no path under the band has a swap of this round near it.
set swapped {}
foreach threshold $::env(LP_THRESHOLDS) {
  set round {}
  dict for {name cell} $candidates {
    set master [get_property $cell ref_name]
    regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> base flavor
    if { $flavor eq "R" } {
      continue
    }
    set slack [cell_slack $cell]
    if { $slack eq "" || $slack < $threshold } {
      continue
    }
    set target ${base}_ASAP7_75t_[dict get $next $flavor]
    if { [dict exists $banned $target] } {
      error "$target is banned"
    }
    swap $cell $target
    dict set round $name $master
  }
  set undone 0
  set passes 0
  while { 1 } {
    set worst [worst_setup]
    if { $worst >= $guard } {
      break
    }
    set ends [find_timing_paths -path_delay max -slack_max $guard -group_path_count 100000 -endpoint_path_count 1]
    set back {}
    foreach end $ends {
      set cells {}
      foreach pin [[$end path] pins] {
        dict set cells [get_full_name [$pin instance]] [$pin instance]
      }
      set cells [dict values $cells]

      # A slower cell off the path still slows it: the timer carries the worst slew of all
      # inputs through a gate. Side inputs are searched, a level at a time, where no swap of
      # this round lies on the path itself.
      for { set level 0 } { $level <= $::env(LP_SIDE_LEVELS) } { incr level } {
        set found 0
        foreach cell $cells {
          set name [get_full_name $cell]
          if { [dict exists $round $name] && ![dict exists $back $name] } {
            dict set back $name [dict get $round $name]
            set found 1
          }
        }
        if { $found } {
          break
        }
        set cells [drivers_of $cells]
      }
    }
    if { ![dict size $back] } {
      break
    }
    dict for {name master} $back {
      swap [dict get $candidates $name] $master
      dict unset round $name
    }
    incr undone [dict size $back]
    incr passes
  }
  dict for {name master} $round {
    if { ![dict exists $swapped $name] } {
      dict set swapped $name $master
    }
  }
  puts [format "lp: round at %s ps, %d swapped, %d undone in %d passes, worst setup %.2f ps" \
    $threshold [dict size $round] $undone $passes [worst_setup]]
}

# swaps by function and flavor
set counts {}
set list [open $::env(LP_SWAPS) w]
puts $list "instance\tfrom\tto"
dict for {name cell} $candidates {
  set before [dict get $start $name]
  set after [get_property $cell ref_name]
  if { $before ne $after } {
    regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $before -> function from
    regexp {^([A-Za-z0-9]+?)x[0-9p]+f?$} $function -> function
    regexp {_ASAP7_75t_(SL|L|R)$} $after -> to
    dict incr counts "$function $from $to"
    puts $list "$name\t$before\t$after"
  }
}
close $list
foreach key [lsort [dict keys $counts]] {
  puts "lp: swapped $key [dict get $counts $key]"
}
set total [tcl::mathop::+ 0 {*}[dict values $counts]]
puts [format "lp: %d cells swapped, worst setup %.2f ps at the end" $total [worst_setup]]
write_db $::env(LP_OUT)
