read_db $::env(COUNTERS_START)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
set count $::env(COUNTERS_CHAINS)

set cells [read_cells $::env(COUNTERS_CELLS)]
set core_flops {}
set register_flops {}
dict for {name fields} $cells {
  lassign $fields master kind clock
  if { $kind ne "flop" } {
    continue
  }
  set inst [need_inst $name]
  if { [[need_iterm $inst SI] getNet] ne "NULL" } {
    error "$name is on a chain already"
  }
  if { $clock eq "reg_clk" } {
    lappend register_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# Each leaf of the scan enable's tree takes the nearest new enable pins, up to the fan-out of
# its fullest leaf, within the reach and then twice the reach. Pins left over get a buffer of
# their own on the nearest leaf.
set reach [expr { round($::env(COUNTERS_ENABLE_REACH) * $dbu) }]
set touched {}
set enable_pins {}
dict for {name fields} $cells {
  if { [lindex $fields 1] in {flop clock_gate} } {
    set pin [need_iterm [need_inst $name] SE]
    if { [$pin getNet] ne "NULL" } {
      dict set touched [[$pin getNet] getName] 1
      $pin disconnect
    }
    lappend enable_pins $pin
  }
}
set leaves [scan_enable_leaves]
set loads {}
foreach net $leaves {
  dict set loads [$net getName] [llength [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]]
}
set fullest [tcl::mathfunc::max {*}[dict values $loads]]
set pairs {}
foreach pin $enable_pins {
  foreach net $leaves {
    lappend pairs [list $pin $net [nearest_pin_distance $net [iterm_place $pin]]]
  }
}
# A leaf takes a few new pins at most: leaves filled up to the fullest one's load broke the slew
# limit of 320 ps at SS on start flops' enables.
set placed {}
set added {}
foreach pass {1 2} {
  foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair pin net distance
    if { [dict exists $placed $pin] || [dict get $loads [$net getName]] >= $fullest || $distance > $pass * $reach } {
      continue
    }
    if { [dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $::env(COUNTERS_ENABLE_ADDED) } {
      continue
    }
    $pin connect $net
    dict incr added [$net getName]
    dict incr loads [$net getName]
    dict set placed $pin 1
    dict set touched [$net getName] 1
  }
}
set left [lmap pin $enable_pins { expr { [dict exists $placed $pin] ? [continue] : $pin } }]
set enable_buffers {}
set master [[ord::get_db] findMaster $::env(COUNTERS_ENABLE_BUFFER)]
if { $master eq "NULL" } {
  error "no buffer $::env(COUNTERS_ENABLE_BUFFER)"
}
foreach group [expr { [llength $left] ? [split_pins $left $::env(COUNTERS_ENABLE_FANOUT) $reach] : {} }] {
  set centre [mean_place [lmap pin $group { iterm_place $pin }]]
  set leaf [nearest_net $leaves $centre]
  set name eco_scan_enable_buffer_[llength $enable_buffers]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block eco_scan_enable_[llength $enable_buffers]]
  $net setSigType SIGNAL
  [need_iterm $inst A] connect $leaf
  [need_iterm $inst Y] connect $net
  foreach pin $group {
    $pin connect $net
  }
  put_cell $inst $centre
  dict set touched [$leaf getName] 1
  dict set touched [$net getName] 1
  lappend enable_buffers $name
}
if { [llength $enable_buffers] } {
  set moved [legalize_new [dict create {*}[concat {*}[lmap name $enable_buffers { list $name 1 }]]] \
    $::env(COUNTERS_REPORTS)/counters_3_unplaced.txt]
  if { [llength $moved] } {
    error "legalizing the scan enable buffers moved [llength $moved] other cells"
  }
  lassign [complete_cluster_centres] clusters centres
  lassign [farthest_from_clusters $enable_buffers $centres] worst worst_name
  if { $worst > round($::env(COUNTERS_SPARE_PITCH) * $dbu) } {
    error "scan enable buffer $worst_name lies [microns $worst] um from the nearest complete spare cluster"
  }
}
puts "scan: [llength $enable_pins] new scan enable pins, [expr { [llength $enable_pins] - [llength $left] }] on leaves of up to $fullest loads, [llength $left] on [llength $enable_buffers] new buffers"

set file [open $::env(COUNTERS_CELLS_OUT) w]
puts $file "cell\tmaster\tkind\tclock"
dict for {name fields} $cells {
  puts $file [join [concat [list $name] $fields] \t]
}
foreach name $enable_buffers {
  puts $file [join [list $name [$master getName] enable_buffer -] \t]
}
close $file

set hand_off {}
set file [open $::env(COUNTERS_CHAINS_START)]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] chain flops
  if { [string is integer -strict $chain] } {
    dict set hand_off $chain $flops
  }
}
close $file
if { [dict size $hand_off] != $count } {
  error "$::env(COUNTERS_CHAINS_START) lists [dict size $hand_off] chains, not $count"
}

# A link is {driver place, sink place, sink}: the new flop goes between the cell that drives the
# sink's scan input net, a buffer or a flop, and the sink. Tails stay, so no link to a scan_out
# port is taken. Chain 7 takes register clock flops ahead of its lockup latch and core flops
# after it.
proc sink_place { sink } {
  return [expr { [string match *dbBTerm* $sink] ? [bterm_place $sink] : [iterm_place $sink] }]
}

proc link_of { sink } {
  set net [$sink getNet]
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    set driver_place [bterm_place [lindex [$net getBTerms] 0]]
  } else {
    set driver_place [iterm_place $driver]
  }
  return [list $driver_place [sink_place $sink] $sink]
}

set chains [scan_chains $count]
set lengths {}
set core_links {}
set register_links {}
dict for {chain links} $chains {
  dict set lengths $chain [chain_flops $links]
  set part core
  if { $chain == $count - 1 } {
    set part register
  }
  foreach link $links {
    lassign $link from sink
    if { [string match *dbBTerm* $sink] } {
      continue
    }
    dict lappend ${part}_links $chain [link_of $sink]
    if { [string match DLL* [[[$sink getInst] getMaster] getName]] } {
      set part core
    }
  }
}
if { ![dict exists $register_links [expr { $count - 1 }]] } {
  error "chain [expr { $count - 1 }] has no register clock part"
}

# Lengths are evened out one flop at a time. The register clock's new flops join the last
# chain, and each core flop the shortest chain at that moment.
set targets $lengths
dict incr targets [expr { $count - 1 }] [llength $register_flops]
for { set index 0 } { $index < [llength $core_flops] } { incr index } {
  set shortest 0
  dict for {chain length} $targets {
    if { $length < [dict get $targets $shortest] } {
      set shortest $chain
    }
  }
  dict incr targets $shortest
}

proc detour { link place } {
  lassign $link from to
  return [expr { [distance $from $place] + [distance $place $to] - [distance $from $to] }]
}

proc best_link { links place } {
  set best ""
  set index 0
  foreach link $links {
    set cost [detour $link $place]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $index]
    }
    incr index
  }
  return $best
}

# The last chain's share of core flops goes to those that it reaches at least cost. The
# rest are cut into groups by x, in the order of the other chains' places from left to right.
set groups {}
set last [expr { $count - 1 }]
set last_share [expr { [dict get $targets $last] - [dict get $lengths $last] - [llength $register_flops] }]
set by_cost [lsort -integer -index 1 [lmap inst $core_flops {
  list $inst [lindex [best_link [dict get $core_links $last] [inst_centre $inst]] 0]
}]]
dict set groups $last [lmap item [lrange $by_cost 0 [expr { $last_share - 1 }]] { lindex $item 0 }]
set rest [lmap item [lrange $by_cost $last_share end] { lindex $item 0 }]
set order [lsort -integer -index 1 [lmap chain [lrange [dict keys $chains] 0 end-1] {
  set places [lmap link [dict get $core_links $chain] { lindex $link 1 }]
  list $chain [lindex [mean_place $places] 0]
}]]
set rest [lmap item [lsort -integer -index 1 [lmap inst $rest { list $inst [lindex [inst_centre $inst] 0] }]] { lindex $item 0 }]
set start 0
foreach item $order {
  set chain [lindex $item 0]
  set share [expr { [dict get $targets $chain] - [dict get $lengths $chain] }]
  dict set groups $chain [lrange $rest $start [expr { $start + $share - 1 }]]
  incr start $share
}

# Within a chain the flop and link of least detour go first, and the two links that an
# insertion leaves are open to the flops after it, so that flops near each other follow on.
set report [open $::env(COUNTERS_REPORTS)/counters_3_links.txt w]
puts $report "flop\tchain\tafter\tbefore\tdetour_um"
proc insert_flops { chain flops links } {
  upvar touched touched report report
  set block [ord::get_db_block]
  set total 0
  set pending {}
  foreach inst $flops {
    dict set pending [$inst getName] [list $inst [inst_centre $inst] [best_link $links [inst_centre $inst]]]
  }
  while { [dict size $pending] } {
    set chosen ""
    dict for {name entry} $pending {
      if { $chosen eq "" || [lindex $entry 2 0] < [lindex [dict get $pending $chosen] 2 0] } {
        set chosen $name
      }
    }
    lassign [dict get $pending $chosen] inst place best
    dict unset pending $chosen
    lassign $best cost index
    lassign [lindex $links $index] from_place to_place sink

    set scan_net [$sink getNet]
    set output [need_iterm $inst QN]
    set output_net [$output getNet]
    if { $output_net eq "NULL" } {
      set output_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $output_net
    }
    [need_iterm $inst SI] connect $scan_net
    move_pin $sink $output_net touched
    dict set touched [$scan_net getName] 1
    set driver [net_driver $scan_net]
    set after [expr { $driver eq "NULL" ? [[lindex [$scan_net getBTerms] 0] getName] : [[$driver getInst] getName] }]
    puts $report [format "%s\t%d\t%s\t%s\t%.2f" [$inst getName] $chain $after [[$sink getInst] getName] \
      [expr { double($cost) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
    incr total $cost

    set new_links [list [list $from_place $place [need_iterm $inst SI]] [list $place $to_place $sink]]
    set links [lreplace $links $index $index {*}$new_links]
    dict for {name entry} $pending {
      lassign $entry other other_place other_best
      if { [lindex $other_best 1] == $index } {
        set other_best [best_link $links $other_place]
      } else {
        if { [lindex $other_best 1] > $index } {
          lset other_best 1 [expr { [lindex $other_best 1] + 1 }]
        }
        foreach offset {0 1} {
          set cost [detour [lindex $new_links $offset] $other_place]
          if { $cost < [lindex $other_best 0] } {
            set other_best [list $cost [expr { $index + $offset }]]
          }
        }
      }
      dict set pending $name [list $other $other_place $other_best]
    }
  }
  return $total
}

set detours {}
foreach chain [lsort -integer [dict keys $groups]] {
  set detour [insert_flops $chain [dict get $groups $chain] [dict get $core_links $chain]]
  if { $chain == $last } {
    incr detour [insert_flops $chain $register_flops [dict get $register_links $chain]]
  }
  dict set detours $chain $detour
}
close $report

# lengths against the hand-off, traced again
set after [scan_chains $count]
set table [open $::env(COUNTERS_REPORTS)/counters_3_chains.txt w]
puts $table "chain\thand_off\tadded\tlength\tdetour_um"
set final {}
dict for {chain links} $after {
  set length [chain_flops $links]
  dict set final $chain $length
  set added [expr { $length - [dict get $lengths $chain] }]
  set line [format "scan: chain %d, %d flops at the hand-off, %d added, %d now, %.1f um of detour" $chain \
    [dict get $hand_off $chain] $added $length [expr { double([dict get $detours $chain]) / $dbu }]]
  puts $line
  puts $table [format "%d\t%d\t%d\t%d\t%.1f" $chain [dict get $hand_off $chain] $added $length \
    [expr { double([dict get $detours $chain]) / $dbu }]]
}
close $table
set spread [expr { [tcl::mathfunc::max {*}[dict values $final]] - [tcl::mathfunc::min {*}[dict values $final]] }]
set total [expr { [tcl::mathop::+ {*}[dict values $final]] - [tcl::mathop::+ {*}[dict values $lengths]] }]
puts "scan: [llength $core_flops] core and [llength $register_flops] register clock flops stitched, $total in the chains, lengths within $spread"
if { $total != [llength $core_flops] + [llength $register_flops] } {
  error "the chains gained $total flops, not [expr { [llength $core_flops] + [llength $register_flops] }]"
}
foreach inst [concat $core_flops $register_flops] {
  if { [[need_iterm $inst SI] getNet] eq "NULL" } {
    error "[$inst getName] is on no chain"
  }
}

set touched [lsort -unique [concat [read_names $::env(COUNTERS_TOUCHED_BEFORE)] [dict keys $touched]]]
puts "scan: [unroute_nets $touched] more nets lost their wires"
write_list $::env(COUNTERS_TOUCHED) $touched
write_db $::env(COUNTERS_OUT)
write_def $::env(COUNTERS_OUT_DEF)
