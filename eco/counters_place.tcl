read_db $::env(COUNTERS_START)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
set pitch [expr { round($::env(COUNTERS_SPARE_PITCH) * $dbu) }]

set cells [read_cells $::env(COUNTERS_CELLS)]
set new_names {}
foreach name [dict keys $cells] {
  need_inst $name
  dict set new_names $name 1
}

# A cell is pulled by its signal pins and a clock gate's output, not by clock and scan pins,
# which the clock and scan stages connect by place afterwards.
proc pulling { iterm } {
  set net [$iterm getNet]
  if { [is_signal $net] && [[$iterm getMTerm] getName] eq "GCLK" } {
    return 1
  }
  if { ![is_signal $net] || [$net getSigType] eq "CLOCK" } {
    return 0
  }
  return [expr { [[$iterm getMTerm] getName] ni {CLK SE SI} }]
}

# Each new cell starts at the mean of the middles of its nets' other pins, and cells joined
# only to new cells follow those with start pins over the rounds.
set fixed_places {}
set links {}
foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { ![pulling $iterm] } {
      continue
    }
    set net [$iterm getNet]
    set fixed {}
    set moving {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst } {
        continue
      }
      if { [dict exists $new_names [$other_inst getName]] } {
        lappend moving [$other_inst getName]
      } else {
        lappend fixed [iterm_place $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [bterm_place $bterm]
    }
    if { [llength $fixed] + [llength $moving] } {
      dict lappend links $name [list $fixed $moving [[$iterm getMTerm] getName]]
    }
    lappend fixed_places {*}$fixed
  }
}
if { [llength $fixed_places] == 0 } {
  error "no new cell is joined to a start pin"
}
set taps [lmap name [dict keys $cells] { expr { [lindex [dict get $cells $name] 1] eq "tap" ? $name : [continue] } }]
set places {}
set middle [mean_place $fixed_places]
foreach name [dict keys $cells] {
  dict set places $name $middle
}

# Registers named in the anchor table stand beside their start register and hold there, so
# that the logic between them follows.
set anchored {}
if { [info exists ::env(COUNTERS_ANCHORS)] && $::env(COUNTERS_ANCHORS) ne "" } {
  set file [open $::env(COUNTERS_ANCHORS)]
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] || [string trim $line] eq "" } {
      continue
    }
    lassign [split $line \t] pattern anchor_pattern
    set anchors [lmap inst [$block getInsts] {
      expr { [string match $anchor_pattern [$inst getName]] ? $inst : [continue] }
    }]
    if { [llength $anchors] != 1 } {
      error "anchor $anchor_pattern matches [llength $anchors] cells"
    }
    set found 0
    foreach name [dict keys $cells] {
      if { [string match $pattern [string map {\\ {}} $name]] } {
        dict set places $name [inst_centre [lindex $anchors 0]]
        dict set anchored $name 1
        incr found
      }
    }
    if { $found == 0 } {
      error "anchor pattern $pattern matches no new cell"
    }
    puts "place: $found new cells anchored beside [[lindex $anchors 0] getName]"
  }
  close $file
}

for { set round 0 } { $round < 200 } { incr round } {
  set next {}
  foreach name [dict keys $cells] {
    if { [dict exists $anchored $name] } {
      dict set next $name [dict get $places $name]
      continue
    }
    set pulls {}
    if { [dict exists $links $name] } {
      foreach link [dict get $links $name] {
        lassign $link fixed moving
        lappend pulls [mean_place [concat $fixed [lmap other $moving { dict get $places $other }]]]
      }
    }
    dict set next $name [expr { [llength $pulls] ? [mean_place $pulls] : $middle }]
  }
  set places $next

  # a tap stays beside the start net that it reads, at the pin nearest its loads
  foreach name $taps {
    set loads {}
    set anchors {}
    foreach link [dict get $links $name] {
      lassign $link fixed moving pin
      if { $pin eq "A" } {
        set anchors $fixed
      } else {
        lappend loads {*}[lmap other $moving { dict get $places $other }] {*}$fixed
      }
    }
    if { [llength $loads] && [llength $anchors] } {
      set centre [mean_place $loads]
      dict set places $name [lindex [lsort -integer -index 0 [lmap anchor $anchors { list [distance $anchor $centre] $anchor }]] 0 1]
    }
  }
}
foreach name [dict keys $cells] {
  put_cell [$block findInst $name] [dict get $places $name]
}

# legalization with every other cell held
lassign [complete_cluster_centres] clusters_before centres
set spares_before [spare_places]
set moved [legalize_new $new_names $::env(COUNTERS_REPORTS)/counters_2_unplaced.txt]
check_placement

set shifts {}
set report [open $::env(COUNTERS_REPORTS)/counters_2_place.txt w]
puts $report "cell\tmaster\ttarget_x\ttarget_y\tx\ty\tshift_um"
foreach name [dict keys $cells] {
  set inst [$block findInst $name]
  set place [inst_centre $inst]
  set shift [distance $place [dict get $places $name]]
  lappend shifts $shift
  puts $report [join [list $name [[$inst getMaster] getName] {*}[lmap value [concat [dict get $places $name] $place $shift] { microns $value }]] \t]
}
close $report
set shifts [lsort -integer $shifts]
puts [format "place: %d new cells legalized, shift from their targets %.2f um mean, %.2f um at most" \
  [llength $shifts] [expr { [tcl::mathop::+ {*}$shifts] / double([llength $shifts]) / $dbu }] \
  [expr { double([lindex $shifts end]) / $dbu }]]

# Legalization moves start cells only where it must, and their nets are routed again.
set touched [read_names $::env(COUNTERS_TOUCHED_BEFORE)]
foreach entry $moved {
  lassign $entry name shift
  puts "place: start cell $name moved [microns $shift] um"
  foreach iterm [[$block findInst $name] getITerms] {
    if { [is_signal [$iterm getNet]] } {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
puts "place: [llength $moved] start cells moved"
write_list $::env(COUNTERS_MOVED) [lmap entry $moved { lindex $entry 0 }]

# Spare clusters stay whole and in place, and every new cell lies within reach of one.
set spares_after [spare_places]
set displaced [lmap name [dict keys $spares_before] {
  expr { [dict exists $spares_after $name] && [dict get $spares_after $name] eq [dict get $spares_before $name] ? [continue] : $name }
}]
lassign [complete_cluster_centres] clusters_after centres_after
lassign [farthest_from_clusters [dict keys $cells] $centres_after] worst worst_name
puts "place: [dict size $centres_after] of $clusters_after spare clusters complete, [llength $displaced] spare cells displaced"
puts "place: farthest new cell [microns $worst] um from a complete cluster ($worst_name), reach [microns $pitch] um"
if { [llength $displaced] } {
  error "spare cells displaced: [lrange $displaced 0 4]"
}
if { [dict size $centres_after] != [dict size $centres] } {
  error "complete spare clusters went from [dict size $centres] to [dict size $centres_after]"
}
if { $worst > $pitch } {
  error "new cell $worst_name lies [microns $worst] um from the nearest complete spare cluster"
}

set touched [lsort -unique $touched]
puts "place: [unroute_nets $touched] more nets lost their wires"
write_list $::env(COUNTERS_TOUCHED) $touched
write_db $::env(COUNTERS_OUT)
write_def $::env(COUNTERS_OUT_DEF)
