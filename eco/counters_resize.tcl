foreach lib $::env(COUNTERS_LIBS) {
  read_liberty $lib
}
read_db $::env(COUNTERS_START)
source $::env(COUNTERS_SCRIPTS)/common.tcl
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
source $::env(COUNTERS_RC)
ban_cells [read_banned $::env(COUNTERS_BANNED)]
set_dont_use [get_lib_cells DFFHQx4_ASAP7_75t_*]
set_dont_use [get_lib_cells */HB*]

# Synthesis sized the new logic for wires that it could not see. It is sized again and
# buffered on placement estimates, with every start cell and every clock net held, so that
# only the new cells change and start nets get at most a buffer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(COUNTERS_SDC)
set_propagated_clock [all_clocks]

set cells [read_cells $::env(COUNTERS_CELLS)]
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] || [is_physical [$inst getMaster]] } {
    continue
  }
  set_dont_touch [get_cells [string map {\\ {}} $name]]
  incr held
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] } {
    set_dont_touch [get_nets [string map {\\ {}} [$net getName]]]
  }
}
puts "resize: $held start cells held"

set before [snapshot]
report_worst_slack -max -digits 1
source $::env(COUNTERS_RESIZE_HOOK)
report_worst_slack -max -digits 1

# the holds are for this repair alone and do not go into the database
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
foreach net [$block getNets] {
  $net setDoNotTouch false
}

# new and resized cells legalized beside the held ones
set changed {}
set after [snapshot]
dict for {name state} $after {
  if { ![dict exists $before $name] || [dict exists $cells $name] } {
    dict set changed $name 1
  }
}
set moved [legalize_new $changed $::env(COUNTERS_REPORTS)/counters_4_resize_unplaced.txt]
if { [llength $moved] } {
  error "legalization moved [llength $moved] start cells, such as [lindex $moved 0]"
}
check_placement

set touched [read_names $::env(COUNTERS_TOUCHED_BEFORE)]
set added 0
set resized 0
dict for {name state} $after {
  if { ![dict exists $before $name] } {
    incr added
  } elseif { [lindex [dict get $before $name] 0] ne [lindex $state 0] } {
    incr resized
  } else {
    continue
  }
  lappend touched {*}[signal_nets [$block findInst $name]]
}
# Repair tries moves and takes some back, which leaves a few start nets with their pins as
# before but without their wires; they are routed again with the rest.
set dropped_wires 0
foreach net [$block getNets] {
  if { [$net getWire] eq "NULL" && [is_signal $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend touched [$net getName]
    incr dropped_wires
  }
}
set touched [lsort -unique $touched]
puts "resize: $added buffers added, $resized new cells resized, [unroute_nets $touched] more nets lost their wires"
puts "resize: $dropped_wires nets without wires after repair, all routed again"

# the table of new cells goes on with the buffers
set table [open $::env(COUNTERS_CELLS_OUT) w]
puts $table "cell\tmaster\tkind\tclock"
set dropped {}
dict for {name fields} $cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend dropped $name
    continue
  }
  puts $table [join [list $name [[$inst getMaster] getName] {*}[lrange $fields 1 end]] \t]
}
dict for {name state} $after {
  if { ![dict exists $before $name] } {
    puts $table [join [list $name [lindex $state 0] buffer -] \t]
  }
}
close $table
puts "resize: [llength $dropped] new buffers taken out again[expr { [llength $dropped] ? ", such as [lindex $dropped 0]" : "" }]"
foreach name $dropped {
  if { [lindex [dict get $cells $name] 1] ni {tap logic buffer clock_buffer} } {
    error "repair took out $name, a [lindex [dict get $cells $name] 1]"
  }
}
write_list $::env(COUNTERS_TOUCHED) $touched
write_db $::env(COUNTERS_OUT)
write_def $::env(COUNTERS_OUT_DEF)
