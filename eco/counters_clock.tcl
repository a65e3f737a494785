foreach lib $::env(COUNTERS_LIBS) {
  read_liberty $lib
}
read_db $::env(COUNTERS_START)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
set db [ord::get_db]
set reach [expr { round($::env(COUNTERS_LEAF_REACH) * $dbu) }]
set gate_fanout $::env(COUNTERS_GATE_FANOUT)
set buffer_master [$db findMaster $::env(COUNTERS_CLOCK_BUFFER)]
set small_master [$db findMaster $::env(COUNTERS_SMALL_CLOCK_BUFFER)]
if { $buffer_master eq "NULL" || $small_master eq "NULL" } {
  error "no clock buffer $::env(COUNTERS_CLOCK_BUFFER) or $::env(COUNTERS_SMALL_CLOCK_BUFFER)"
}

set cells [read_cells $::env(COUNTERS_CELLS)]
set new_names {}
foreach name [dict keys $cells] {
  dict set new_names $name 1
}

# new clock pins and clock gate outputs
set gate_nets {}
set hung {}
set touched {}
dict for {name fields} $cells {
  lassign $fields master kind clock
  if { $kind eq "clock_gate" } {
    dict set gate_nets [[need_iterm [need_inst $name] GCLK] getNet] $name
  }
}
# A new flop that the patch put behind a clock gate of the start takes the nearest leaf
# below that gate, and stays out of the leaves' shares.
set free_leaves {}
foreach clock {clk reg_clk} {
  foreach leaf [clock_leaves $clock] {
    dict set free_leaves [[lindex $leaf 0] getName] 1
  }
}
proc gate_above { net } {
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return $net
    }
    if { ![regexp {^(BUF|CKBUF)} $master] } {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}
dict for {name fields} $cells {
  lassign $fields master kind clock
  if { $kind ni {flop clock_gate} } {
    continue
  }
  set pin [need_iterm [need_inst $name] CLK]
  set net [$pin getNet]
  if { $net ne "NULL" && [dict exists $gate_nets $net] } {
    continue
  }
  if { $net ne "NULL" && ![dict exists $free_leaves [$net getName]] } {
    set gated_root [gate_above $net]
    if { $gated_root eq "NULL" } {
      error "$name has its clock on [$net getName], which is neither a leaf of $clock nor behind a clock gate"
    }
    dict set touched [$net getName] 1
    $pin disconnect
    set leaf [nearest_net [lmap leaf [leaves_below $gated_root] { lindex $leaf 0 }] [iterm_place $pin]]
    $pin connect $leaf
    dict set touched [$leaf getName] 1
    puts "clock: $name behind the start's clock gate on [$gated_root getName], on [$leaf getName]"
    continue
  }
  if { $net ne "NULL" } {
    dict set touched [$net getName] 1
    $pin disconnect
  }
  dict lappend hung $clock $pin
}

set buffers {}
proc add_buffer { input pins label {place ""} {master ""} } {
  upvar #0 buffers buffers buffer_master buffer_master touched touched new_names new_names
  set block [ord::get_db_block]
  set index [llength $buffers]
  set name eco_clkbuf_${label}_$index
  set inst [odb::dbInst_create $block [expr { $master eq "" ? $buffer_master : $master }] $name]
  set net [odb::dbNet_create $block eco_clknet_${label}_$index]
  $net setSigType CLOCK
  [need_iterm $inst A] connect $input
  [need_iterm $inst Y] connect $net
  foreach pin $pins {
    if { [$pin getNet] ne "NULL" } {
      dict set touched [[$pin getNet] getName] 1
      $pin disconnect
    }
    $pin connect $net
  }
  put_cell $inst [expr { $place eq "" ? [mean_place [lmap pin $pins { iterm_place $pin }]] : $place }]
  dict set touched [$input getName] 1
  dict set touched [$net getName] 1
  lappend buffers $name
  dict set new_names $name 1
  return $inst
}

# Buffers in levels, each over a group that fits the fan-out and the reach, the reach
# doubling from level to level, until the net's own loads fit too. Returns the pins left on
# the net and the number of levels.
proc hang { net pins fanout } {
  set span $::reach
  set levels 0
  while { 1 } {
    set groups [split_pins $pins $fanout $span]
    if { [llength $groups] == 1 } {
      return [list $pins $levels]
    }
    incr levels
    set pins [lmap group $groups {
      expr { [llength $group] == 1 ? [lindex $group 0] : [need_iterm [add_buffer $net $group gate] A] }
    }]
    set span [expr { 2 * $span }]
  }
}

set fullest {}
foreach clock {clk reg_clk} {
  dict set fullest $clock [tcl::mathfunc::max {*}[lmap leaf [clock_leaves $clock] { llength [clock_sinks [lindex $leaf 0]] }]]
}

# A new clock gate drives a few flops nearby itself, more through levels of buffers that each
# take as many as a leaf. The gate then counts as one level more, and hangs on the net that
# many levels above the leaf nearest its loads, next to that net's pin nearest them, so that
# its flops' clock arrives about when their neighbours' does.
proc net_above { net } {
  set driver [net_driver $net]
  if { $driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# A gate that moved takes the scan enable leaf nearest its new place, and reads a start net
# that now lies far through a buffer beside that net, as the insert stage does.
set taps {}
proc follow_gate { inst } {
  upvar #0 touched touched taps taps
  set block [ord::get_db_block]
  set place [inst_centre $inst]
  set enable [need_iterm $inst SE]
  if { [$enable getNet] ne "NULL" } {
    dict set touched [[$enable getNet] getName] 1
    $enable disconnect
  }
  set leaf [nearest_net [scan_enable_leaves] $place]
  $enable connect $leaf
  dict set touched [$leaf getName] 1

  set pin [need_iterm $inst ENA]
  set net [$pin getNet]
  set driver [net_driver $net]
  if { $driver eq "NULL" || [string match eco_* [[$driver getInst] getName]] } {
    return
  }
  set others [lmap iterm [$net getITerms] { expr { $iterm eq $pin ? [continue] : [iterm_place $iterm] } }]
  set anchor [lindex [lsort -integer -index 0 [lmap other $others { list [distance $other $place] $other }]] 0]
  if { [lindex $anchor 0] <= round($::env(COUNTERS_TAP_REACH) * [$block getDbUnitsPerMicron]) } {
    return
  }
  set name eco_gate_tap_[llength $taps]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(COUNTERS_TAP_BUFFER)] $name]
  set tap_net [odb::dbNet_create $block ${name}_net]
  $tap_net setSigType SIGNAL
  [need_iterm $tap A] connect $net
  [need_iterm $tap Y] connect $tap_net
  $pin disconnect
  $pin connect $tap_net
  put_cell $tap [lindex $anchor 1]
  dict set touched [$net getName] 1
  dict set touched [$tap_net getName] 1
  lappend taps $name
}

set gated 0
set moving {}
dict for {net gate} $gate_nets {
  set inst [need_inst $gate]
  set clock [lindex [dict get $cells $gate] 2]
  set pins [clock_sinks $net]
  incr gated [llength $pins]
  set gate_place [inst_centre $inst]
  set farthest [tcl::mathfunc::max 0 {*}[lmap pin $pins { distance [iterm_place $pin] $gate_place }]]
  set before [llength $buffers]
  if { [llength $pins] <= $gate_fanout && $farthest <= $reach } {
    set top $pins
    set levels 0
  } else {
    lassign [hang $net $pins [expr { min([dict get $fullest $clock], $::env(COUNTERS_LEAF_FANOUT)) }]] top levels
    if { [llength $top] > 1 } {
      set top [list [need_iterm [add_buffer $net $top gate] A]]
      incr levels
    }
  }
  set loads [mean_place [lmap pin $top { iterm_place $pin }]]
  set best ""
  foreach leaf [clock_leaves $clock] {
    foreach sink [clock_sinks [lindex $leaf 0]] {
      set distance [distance [iterm_place $sink] $loads]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance [lindex $leaf 0]]
      }
    }
  }
  set source [lindex $best 1]
  for { set level 0 } { $level <= $levels } { incr level } {
    set above [net_above $source]
    if { $above eq "NULL" } {
      break
    }
    set source $above
  }
  set best ""
  foreach iterm [$source getITerms] {
    set distance [distance [iterm_place $iterm] $loads]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance [iterm_place $iterm]]
    }
  }
  put_cell $inst [lindex $best 1]
  follow_gate $inst
  set pin [need_iterm $inst CLK]
  dict set hung $clock [lmap other [dict get $hung $clock] { expr { $other eq $pin ? [continue] : $other } }]
  $pin connect $source
  dict set touched [$source getName] 1
  dict set moving $gate 1
  dict set touched [$net getName] 1
  puts "clock: $gate on [$source getName], $levels levels of [expr { [llength $buffers] - $before }] buffers to its [llength $pins] flops"
}

# Each leaf takes the nearest new clock pins within reach until it holds as many as the
# fullest leaf of its clock. Those left over hang, in groups, on a buffer beside the nearest
# clock pin of a leaf with room, so that the leaf gains one short branch and the buffer
# drives the long wire. A group of a few takes the small buffer.
set report [open $::env(COUNTERS_REPORTS)/counters_4_clock.txt w]
puts $report "cell\tpin_net\tdistance_um"
# clock arrival at each leaf's driver on placement estimates, before any change
read_sdc $::env(COUNTERS_SDC)
source $::env(COUNTERS_RC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrivals {}
foreach clock {clk reg_clk} {
  foreach leaf [clock_leaves $clock] {
    set driver [net_driver [lindex $leaf 0]]
    if { $driver eq "NULL" } {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    set arrival [expr { [llength $pin] == 1 ? [get_property $pin arrival_max_rise] : "" }]
    if { [string is double -strict $arrival] } {
      dict set leaf_arrivals [[lindex $leaf 0] getName] $arrival
    }
  }
}
puts "clock: arrivals at [dict size $leaf_arrivals] leaves"

set on_leaves 0
set on_buffers 0
dict for {clock pins} $hung {
  set leaves [clock_leaves $clock]
  set room {}
  foreach leaf $leaves {
    dict set room [[lindex $leaf 0] getName] [llength [clock_sinks [lindex $leaf 0]]]
  }
  # A leaf takes a few new pins at most and fills no further than its clock's fullest leaf,
  # since a leaf filled up far from its buffer breaks the slew limit. A buffer beside a leaf
  # drives no more pins than the fan-out set for new pins.
  set fill [expr { min([dict get $fullest $clock], $::env(COUNTERS_LEAF_FANOUT)) }]
  dict for {name sinks} $room {
    dict set room $name [expr { min([dict get $fullest $clock] - $sinks, $::env(COUNTERS_LEAF_ADDED)) }]
  }
  set pairs {}
  foreach pin $pins {
    set place [iterm_place $pin]
    foreach leaf $leaves {
      set net [lindex $leaf 0]
      set distance ""
      foreach sink [clock_sinks $net] {
        set reach_here [distance [iterm_place $sink] $place]
        if { $distance eq "" || $reach_here < $distance } {
          set distance $reach_here
        }
      }
      if { $distance ne "" } {
        lappend pairs [list $pin $net $distance]
      }
    }
  }
  set placed {}
  set nearest {}
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair pin net distance
    if { ![dict exists $nearest $pin] } {
      dict set nearest $pin $distance
    }
    if { [dict exists $placed $pin] || [dict get $room [$net getName]] <= 0 || $distance > $reach } {
      continue
    }
    $pin connect $net
    dict incr room [$net getName] -1
    dict set placed $pin 1
    dict set touched [$net getName] 1
    puts $report [format "%s\t%s\t%.2f" [[$pin getInst] getName] [$net getName] [expr { double($distance) / $dbu }]]
    incr on_leaves
  }
  set left [lmap pin $pins { expr { [dict exists $placed $pin] ? [continue] : $pin } }]
  foreach pin $left {
    puts "clock: [[$pin getInst] getName] has no leaf with room in reach, the nearest leaf [microns [dict get $nearest $pin]] um away"
  }
  if { [llength $left] } {
    foreach group [split_pins $left $fill $reach] {
      set centre [mean_place [lmap pin $group { iterm_place $pin }]]
      set best ""
      set early ""
      foreach leaf $leaves {
        set net [lindex $leaf 0]
        if { [dict get $room [$net getName]] <= 0 } {
          continue
        }
        foreach sink [clock_sinks $net] {
          set distance [distance [iterm_place $sink] $centre]
          if { $best eq "" || $distance < [lindex $best 0] } {
            set best [list $distance $net [iterm_place $sink]]
          }
          if { $distance <= 2 * $reach && [dict exists $leaf_arrivals [$net getName]] } {
            set arrival [dict get $leaf_arrivals [$net getName]]
            if { $early eq "" || $arrival < [lindex $early 3] } {
              set early [list $distance $net [iterm_place $sink] $arrival]
            }
          }
        }
      }

      # The buffer's delay comes on top of its leaf's arrival, so the earliest leaf within twice
      # the reach takes it, which keeps the new registers near the mean arrival that the port
      # skew limit counts from.
      if { $early ne "" } {
        set best [lrange $early 0 2]
      }
      if { $best eq "" } {
        error "no leaf of $clock has room for a buffer"
      }
      dict incr room [[lindex $best 1] getName] -1
      set master [expr { [llength $group] <= $gate_fanout ? $small_master : $buffer_master }]

      set buffer [add_buffer [lindex $best 1] $group $clock [lindex $best 2] $master]
      foreach pin $group {
        puts $report [format "%s\t%s\t%.2f" [[$pin getInst] getName] [[$pin getNet] getName] \
          [expr { double([distance [iterm_place $pin] [inst_centre $buffer]]) / $dbu }]]
      }
      incr on_buffers [llength $group]
    }
  }
  puts "clock: $clock, [llength $pins] new clock pins, leaves take up to [dict get $fullest $clock] pins each"
}

close $report
puts "clock: $on_leaves clock pins on leaves, $on_buffers on [llength $buffers] new buffers, $gated behind new clock gates"

# Gates whose output is slow at SS take the next drive of their family, up to the aim.
proc net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {\\ {}} [$net getName]]]] {
    if { [get_property $pin direction] eq "input" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  return $worst
}
dict for {net gate} $gate_nets {
  set inst [need_inst $gate]
  while { 1 } {
    estimate_parasitics -placement
    set slew [net_slew $net]
    if { $slew <= $::env(COUNTERS_CLOCK_SLEW_AIM) } {
      break
    }
    regexp {^ICGx([0-9]+)_(.*)$} [[$inst getMaster] getName] -> drive rest
    set larger ""
    foreach size {2 3 4 5} {
      if { $size > $drive && [$db findMaster ICGx${size}_$rest] ne "NULL" } {
        set larger [$db findMaster ICGx${size}_$rest]
        break
      }
    }
    if { $larger eq "" } {
      puts "clock: $gate at its largest drive, [format %.1f $slew] ps at its loads"
      break
    }
    puts "clock: $gate from [[$inst getMaster] getName] to [$larger getName], [format %.1f $slew] ps at its loads"
    $inst swapMaster $larger
    dict set moving $gate 1
  }
}

if { [llength $buffers] || [dict size $moving] } {
  set moved [legalize_new [dict create {*}[concat {*}[lmap name [concat $buffers $taps [dict keys $moving]] { list $name 1 }]]] \
    $::env(COUNTERS_REPORTS)/counters_4_unplaced.txt]
  if { [llength $moved] } {
    error "legalizing the clock buffers moved [llength $moved] other cells"
  }
  lassign [complete_cluster_centres] clusters centres
  lassign [farthest_from_clusters [concat $buffers $taps] $centres] worst worst_name
  if { $worst > round($::env(COUNTERS_SPARE_PITCH) * $dbu) } {
    error "clock buffer $worst_name lies [microns $worst] um from the nearest complete spare cluster"
  }
}
set file [open $::env(COUNTERS_CELLS_OUT) w]
puts $file "cell\tmaster\tkind\tclock"
dict for {name fields} $cells {
  lset fields 0 [[[need_inst $name] getMaster] getName]
  puts $file [join [concat [list $name] $fields] \t]
}
foreach name $buffers {
  puts $file [join [list $name [[[need_inst $name] getMaster] getName] clock_buffer -] \t]
}
foreach name $taps {
  puts $file [join [list $name [[[need_inst $name] getMaster] getName] tap -] \t]
}
close $file

# Slew at every clock pin of the touched clock nets, on placement estimates at SS. These read
# some start nets over the limit that extraction finds under it, so a start net may keep
# what it read at the start, within the tolerance.
set start_slews {}
set file [open $::env(COUNTERS_START_SLEW)]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name slew
  if { [string is double -strict $slew] } {
    dict set start_slews $name $slew
  }
}
close $file
if { [dict size $start_slews] == 0 } {
  error "$::env(COUNTERS_START_SLEW) lists no clock nets"
}
estimate_parasitics -placement
set worst 0.0
set worst_pin ""
set over 0
set checked 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set limit $::env(COUNTERS_CLOCK_SLEW)
  if { [dict exists $start_slews $name] } {
    set limit [expr { max($limit, [dict get $start_slews $name] + $::env(COUNTERS_CLOCK_SLEW_TOLERANCE)) }]
  }
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {\\ {}} $name]]] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    incr checked
    if { $slew > $limit } {
      incr over
      puts [format "clock: %.1f ps at %s, over %.1f ps" $slew [get_full_name $pin] $limit]
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set arrivals [lmap name [dict keys $cells] {
  expr { [lindex [dict get $cells $name] 1] eq "flop" ? [get_property [get_pins [string map {\\ {}} $name]/CLK] arrival_max_rise] : [continue] }
}]
puts [format "clock: %d clock pins on touched nets, worst slew %.1f ps at %s, %d over the limit (placement estimate, SS)" \
  $checked $worst $worst_pin $over]
if { [llength $arrivals] } {
  set arrivals [lsort -real $arrivals]
  puts [format "clock: new flops' clock arrival %.1f to %.1f ps (placement estimate, SS)" [lindex $arrivals 0] [lindex $arrivals end]]
}
if { $over } {
  error "$over clock pins over the slew limit"
}

set touched [lsort -unique [concat [read_names $::env(COUNTERS_TOUCHED_BEFORE)] [dict keys $touched]]]
puts "clock: [unroute_nets $touched] more nets lost their wires"
write_list $::env(COUNTERS_TOUCHED) $touched
write_db $::env(COUNTERS_OUT)
write_def $::env(COUNTERS_OUT_DEF)
