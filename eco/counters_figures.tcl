read_db $::env(COUNTERS_DESIGN)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl

# survey of the cells and wires, fill and taps left out
proc wire_key { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return none
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set survey [open $::env(COUNTERS_SURVEY) w]
foreach inst [$block getInsts] {
  if { [is_physical_master [$inst getMaster]] } {
    continue
  }
  puts $survey [join [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  puts $survey [join [list net [$net getName] [wire_key $net]] \t]
}
close $survey
if { ![info exists ::env(COUNTERS_BASE)] } {
  puts "figures: survey written"
  exit
}

proc read_survey { path } {
  set cells {}
  set nets {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      cell { dict set cells [lindex $fields 1] [lrange $fields 2 end] }
      net { dict set nets [lindex $fields 1] [lindex $fields 2] }
      default { error "$path: line not read: $line" }
    }
  }
  close $file
  return [list $cells $nets]
}

lassign [read_survey $::env(COUNTERS_BASE)] start_cells start_nets
lassign [read_survey $::env(COUNTERS_SURVEY)] cells nets
if { [dict size $start_cells] == 0 } {
  error "$::env(COUNTERS_BASE) holds no cells"
}
set patch [read_cells $::env(COUNTERS_CELLS)]

# cells against the start
set added {}
dict for {name fields} $cells {
  if { [dict exists $start_cells $name] } {
    continue
  }
  if { [dict exists $patch $name] } {
    dict incr added [dict get {clock_buffer "clock buffers" enable_buffer "scan enable buffers" tap "tap buffers"
      flop "patch cells" clock_gate "patch cells" logic "patch cells" buffer "buffers before routing"} \
      [lindex [dict get $patch $name] 1]]
  } elseif { [regexp {^spare_[0-9]+_} $name] } {
    dict incr added "spare cells"
  } else {
    dict incr added "repair cells"
  }
}
set removed 0
set moved 0
set resized 0
set turned 0
dict for {name fields} $start_cells {
  if { ![dict exists $cells $name] } {
    incr removed
    continue
  }
  lassign $fields master x y orient
  lassign [dict get $cells $name] new_master new_x new_y new_orient
  incr resized [expr { $master ne $new_master }]
  incr moved [expr { $x != $new_x || $y != $new_y }]
  incr turned [expr { $orient ne $new_orient }]
}

# wires against the start
set rerouted 0
set new_nets 0
set gone 0
dict for {name key} $nets {
  if { ![dict exists $start_nets $name] } {
    incr new_nets
  } elseif { [dict get $start_nets $name] ne $key } {
    incr rerouted
  }
}
dict for {name key} $start_nets {
  incr gone [expr { ![dict exists $nets $name] }]
}

set report [open $::env(COUNTERS_OUT) w]
foreach line [list \
    [format "figures: %d start cells and %d start nets, %d cells and %d nets now" [dict size $start_cells] \
      [dict size $start_nets] [dict size $cells] [dict size $nets]] \
    "figures: cells added: [join [lmap {what count} $added { format "%d %s" $count $what }] {, }]" \
    "figures: start cells removed $removed, moved $moved, resized $resized, turned $turned" \
    "figures: start nets routed anew $rerouted, removed $gone, new nets $new_nets"] {
  puts $line
  puts $report $line
}
close $report
