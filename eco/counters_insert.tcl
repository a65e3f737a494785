read_db $::env(COUNTERS_START)
source $::env(COUNTERS_SCRIPTS)/common.tcl
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
source $::env(COUNTERS_FLOW_SCRIPTS)/common.tcl
set db [ord::get_db]
set banned [read_banned $::env(COUNTERS_BANNED)]

# fill gives way to the new cells and comes back after routing
set before_fill [llength [$block getInsts]]
remove_fillers
puts "insert: [expr { $before_fill - [llength [$block getInsts]] }] fill cells removed"

# patch
set patch [json_read $::env(COUNTERS_PATCH)]
foreach key {start cells endpoints removed} {
  if { ![dict exists $patch $key] } {
    error "patch: no $key"
  }
}

# The patch must have been derived against the hand-off netlist that this database wrote.
set start_netlist [dict get $patch start]
if { ![file exists $start_netlist] } {
  error "patch: its start netlist $start_netlist is not there to compare"
}
set file [open $start_netlist]
set derived_against [read $file]
close $file
set file [open $::env(COUNTERS_START_NETLIST)]
set hand_off [read $file]
close $file
if { $derived_against ne $hand_off } {
  error "patch: derived against $start_netlist, which differs from $::env(COUNTERS_START_NETLIST)"
}
unset derived_against hand_off

# chain lengths of the hand-off, for the scan stage to compare with
set file [open $::env(COUNTERS_CHAINS_START) w]
puts $file "chain\tflops"
dict for {chain links} [scan_chains $::env(COUNTERS_CHAINS)] {
  puts $file "$chain\t[chain_flops $links]"
}
close $file

# cells
set cells {}
set counts {}
set removed [lmap name [dict get $patch removed] { [need_inst $name] getName }]
foreach cell [dict get $patch cells] {
  foreach key {name master kind pins} {
    if { ![dict exists $cell $key] } {
      error "patch: a cell without $key: $cell"
    }
  }
  set name [dict get $cell name]
  set kind [dict get $cell kind]
  set clock [expr { [dict exists $cell clock] ? [dict get $cell clock] : "null" }]
  if { [dict exists $cells [new_inst_name $name]] || [find_inst $name] ne "NULL" } {
    error "patch: cell name $name is taken"
  }
  if { $kind ni {flop clock_gate logic} } {
    error "patch: $name is of no known kind: $kind"
  }
  if { $kind ne "logic" && $clock ni {clk reg_clk} } {
    error "patch: $kind $name has no clock of clk or reg_clk: $clock"
  }
  # A cell that the kit update bans takes the next drive of its function, where there is one.
  set master_name [dict get $cell master]
  if { [dict exists $banned $master_name] } {
    set replacement [lindex [dict get $banned $master_name] 2]
    if { $replacement eq "-" } {
      error "patch: $name is a banned $master_name, which has no next drive"
    }
    dict incr counts "banned cells taken at the next drive"
    set master_name $replacement
  }
  if { $kind eq "flop" } {
    set scan_name [scan_master_name $master_name]
    if { $scan_name eq "" } {
      error "patch: flop $name is a $master_name, which has no scan twin"
    }
    set master_name $scan_name
  }
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "patch: no master $master_name for $name"
  }
  set pins [dict get $cell pins]
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if { [$mterm getSigType] in {POWER GROUND} || ($kind eq "flop" && $pin in {SI SE}) } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" && ![dict exists $pins $pin] } {
      error "patch: input $pin of $name is not connected"
    }
  }
  dict for {pin net} $pins {
    if { [$master findMTerm $pin] eq "NULL" } {
      error "patch: $master_name has no pin $pin ($name)"
    }
  }
  dict set cells [new_inst_name $name] [list $master $kind $clock $pins]
}
puts "insert: [dict size $cells] cells in the patch"

# New nets have one driver each, an output of a patch cell.
set new_nets {}
set drivers {}
dict for {name fields} $cells {
  lassign $fields master kind clock pins
  dict for {pin ref} $pins {
    if { ![dict exists $ref new] } {
      continue
    }
    set net [new_net_name [dict get $ref new]]
    dict set new_nets $net 1
    if { [[$master findMTerm $pin] getIoType] eq "OUTPUT" } {
      if { [dict exists $drivers $net] } {
        error "patch: net $net has two drivers, $name and [dict get $drivers $net]"
      }
      dict set drivers $net $name
    }
  }
}
foreach endpoint [dict get $patch endpoints] {
  if { [dict exists $endpoint net new] } {
    dict set new_nets [new_net_name [dict get $endpoint net new]] 1
  }
}
foreach net [dict keys $new_nets] {
  if { ![dict exists $drivers $net] } {
    error "patch: net $net has no driver among the new cells"
  }
  if { [$block findNet $net] ne "NULL" } {
    error "patch: net name $net is taken"
  }
}

# references to the start netlist, each as the net that carries the value
proc start_net { ref } {
  upvar #0 removed removed
  set block [ord::get_db_block]
  if { [dict exists $ref driver] } {
    lassign [dict get $ref driver] name pin
    set inst [need_inst $name]
    if { [$inst getName] in $removed } {
      error "patch: $name is read but removed"
    }
    set iterm [need_iterm $inst $pin]
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      error "patch: $name $pin drives no net"
    }
    return [$iterm getNet]
  }
  if { [dict exists $ref port] } {
    set bterm [$block findBTerm [dict get $ref port]]
    if { $bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" } {
      error "patch: no input port [dict get $ref port]"
    }
    return [$bterm getNet]
  }
  return NULL
}

# Provisional places put each cell at the mean of its pins' pulls, a pull being the middle of
# the other pins on that pin's net. Start pins stay where they are, and cells with no start
# neighbour follow those that have one.
set endpoint_places {}
foreach endpoint [dict get $patch endpoints] {
  if { [dict exists $endpoint port] } {
    set bterm [$block findBTerm [dict get $endpoint port]]
    if { $bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" } {
      error "patch: no output port [dict get $endpoint port]"
    }
    set place [bterm_place $bterm]
  } else {
    set place [iterm_place [need_iterm [need_inst [dict get $endpoint inst]] [dict get $endpoint pin]]]
  }
  if { [dict exists $endpoint net new] } {
    dict lappend endpoint_places [new_net_name [dict get $endpoint net new]] $place
  }
}
set net_members {}
set fixed {}
set gated {}
dict for {name fields} $cells {
  lassign $fields master kind clock pins
  if { $kind eq "clock_gate" } {
    foreach {pin ref} $pins {
      if { $pin eq "GCLK" && [dict exists $ref new] } {
        dict set gated [new_net_name [dict get $ref new]] 1
      }
    }
  }
}
dict for {name fields} $cells {
  lassign $fields master kind clock pins
  dict for {pin ref} $pins {
    set net [start_net $ref]
    if { $net ne "NULL" } {
      set driver [net_driver $net]
      dict lappend fixed $name [expr { $driver eq "NULL" ? [bterm_place [lindex [$net getBTerms] 0]] : [iterm_place $driver] }]
    } elseif { [dict exists $ref new] } {
      set net [new_net_name [dict get $ref new]]
      if { !([dict exists $gated $net] && $pin eq "CLK") } {
        dict lappend net_members $net $name
      }
    }
  }
}
set all_fixed [concat {*}[dict values $fixed] {*}[dict values $endpoint_places]]
if { [llength $all_fixed] == 0 } {
  error "patch: no cell reads or drives the start netlist"
}
set middle [mean_place $all_fixed]
set places {}
dict for {name fields} $cells {
  dict set places $name [expr { [dict exists $fixed $name] ? [mean_place [dict get $fixed $name]] : $middle }]
}
for { set round 0 } { $round < 100 } { incr round } {
  set next {}
  dict for {name fields} $cells {
    set pulls [expr { [dict exists $fixed $name] ? [dict get $fixed $name] : {} }]
    dict for {pin ref} [lindex $fields 3] {
      if { ![dict exists $ref new] } {
        continue
      }
      set net [new_net_name [dict get $ref new]]
      if { ![dict exists $net_members $net] } {
        continue
      }
      set others [lmap member [dict get $net_members $net] { expr { $member eq $name ? [continue] : [dict get $places $member] } }]
      if { [dict exists $endpoint_places $net] } {
        lappend others {*}[dict get $endpoint_places $net]
      }
      if { [llength $others] } {
        lappend pulls [mean_place $others]
      }
    }
    dict set next $name [expr { [llength $pulls] ? [mean_place $pulls] : [dict get $places $name] }]
  }
  set places $next
}

# nets, ties and cells
foreach net [dict keys $new_nets] {
  set created [odb::dbNet_create $block $net]
  $created setSigType [expr { [dict exists $gated $net] ? "CLOCK" : "SIGNAL" }]
}
set touched {}
foreach net [dict keys $new_nets] {
  dict set touched $net 1
}
set leaves {}
foreach clock {clk reg_clk} {
  dict set leaves $clock [lmap leaf [clock_leaves $clock] { lindex $leaf 0 }]
}
set enable_leaves [scan_enable_leaves]
set copies {}
set read_nets {}
set ties 0
set tie_masters [dict create 0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L]
set table {}

proc resolve { ref place } {
  upvar #0 copies copies leaves leaves enable_leaves enable_leaves counts counts
  set block [ord::get_db_block]
  if { [dict exists $ref new] } {
    return [$block findNet [new_net_name [dict get $ref new]]]
  }
  set net [start_net $ref]
  if { $net ne "NULL" } {
    if { ![dict exists $copies [$net getName]] } {
      set usable [lmap copy [value_copies $net] { expr { [llength [$copy getBTerms]] ? [continue] : $copy } }]
      if { [llength $usable] == 0 } {
        set usable [list $net]
      }
      dict set copies [$net getName] $usable
    }
    set chosen [nearest_net [dict get $copies [$net getName]] $place]
    dict incr counts [expr { $chosen eq $net ? "start nets read" : "buffered copies read" }]
    dict set ::read_nets [$chosen getName] 1
    return $chosen
  }
  if { [dict exists $ref clock] } {
    set clock [dict get $ref clock]
    if { ![dict exists $leaves $clock] } {
      error "patch: no clock $clock"
    }
    dict incr counts "clock pins on leaves"
    return [nearest_net [dict get $leaves $clock] $place]
  }
  if { [dict exists $ref scan_enable] } {
    dict incr counts "scan enables on leaves"
    return [nearest_net $enable_leaves $place]
  }
  error "patch: reference not understood: $ref"
}

dict for {name fields} $cells {
  lassign $fields master kind clock pins
  set inst [odb::dbInst_create $block $master $name]
  put_cell $inst [dict get $places $name]
  lappend table [list $name [$master getName] $kind [expr { $clock eq "null" ? "-" : $clock }]]
  dict for {pin ref} $pins {
    set iterm [need_iterm $inst $pin]
    if { [dict exists $ref constant] } {
      set level [dict get $ref constant]
      if { $level ni {0 1} } {
        error "patch: $name $pin tied to $level"
      }
      incr ties
      set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $level]] eco_tie_$ties]
      put_cell $tie [dict get $places $name]
      set net [odb::dbNet_create $block eco_tie_${ties}_net]
      $net setSigType SIGNAL
      [lindex [lmap term [$tie getITerms] { expr { [$term isOutputSignal] ? $term : [continue] } }] 0] connect $net
      lappend table [list eco_tie_$ties [dict get $tie_masters $level] logic -]
      dict set touched [$net getName] 1
    } else {
      set net [resolve $ref [dict get $places $name]]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  if { $kind eq "flop" } {
    set net [resolve {scan_enable true} [dict get $places $name]]
    [need_iterm $inst SE] connect $net
    dict set touched [$net getName] 1
  }
}
puts "insert: [dict size $new_nets] nets created, $ties tie cells"

# New loads far from a start net hang on a buffer beside the net's pin nearest them, so that
# the net gains one short branch and keeps its timing.
set tap_reach [expr { round($::env(COUNTERS_TAP_REACH) * $dbu) }]
set tap_master [$db findMaster $::env(COUNTERS_TAP_BUFFER)]
if { $tap_master eq "NULL" } {
  error "no buffer $::env(COUNTERS_TAP_BUFFER)"
}
set taps 0
foreach name [dict keys $read_nets] {
  set net [$block findNet $name]
  if { [$net getSigType] eq "CLOCK" } {
    continue
  }
  set start_places {}
  set readers {}
  foreach iterm [$net getITerms] {
    if { [dict exists $cells [[$iterm getInst] getName]] } {
      lappend readers $iterm
    } else {
      lappend start_places [iterm_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend start_places [bterm_place $bterm]
  }
  set far {}
  foreach iterm $readers {
    set place [dict get $places [[$iterm getInst] getName]]
    if { [tcl::mathfunc::min {*}[lmap start $start_places { distance $start $place }]] > $tap_reach } {
      lappend far $iterm
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  set centre [mean_place [lmap iterm $far { dict get $places [[$iterm getInst] getName] }]]
  set anchor [lindex [lsort -integer -index 0 [lmap start $start_places { list [distance $start $centre] $start }]] 0 1]
  set tap [odb::dbInst_create $block $tap_master eco_tap_$taps]
  set tap_net [odb::dbNet_create $block eco_tap_${taps}_net]
  $tap_net setSigType SIGNAL
  [need_iterm $tap A] connect $net
  [need_iterm $tap Y] connect $tap_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $tap_net
  }
  put_cell $tap $anchor
  lappend table [list eco_tap_$taps [$tap_master getName] tap -]
  dict set touched [$tap_net getName] 1
  incr taps
}
puts "insert: $taps start nets read through a buffer beside them"

# An output port keeps the buffer that drives it alone, as every port of the design has one;
# the buffer's input moves in place of the port.
proc port_buffer { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    return NULL
  }
  set driver [lindex [$net getITerms] 0]
  if { ![$driver isOutputSignal] || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  return [$driver getInst]
}

# endpoints
set moved_endpoints 0
set kept_buffers 0
foreach endpoint [dict get $patch endpoints] {
  if { [dict exists $endpoint port] } {
    set bterm [$block findBTerm [dict get $endpoint port]]
    set net [resolve [dict get $endpoint net] [bterm_place $bterm]]
    set buffer [port_buffer $bterm]
    if { $buffer ne "NULL" } {
      move_pin [need_iterm $buffer A] $net touched
      set removed [lsearch -all -inline -not -exact $removed [$buffer getName]]
      incr kept_buffers
      incr moved_endpoints
      continue
    }
    if { [$bterm getNet] ne "NULL" } {
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
    }
    $bterm connect $net
    dict set touched [$net getName] 1
  } else {
    set iterm [need_iterm [need_inst [dict get $endpoint inst]] [dict get $endpoint pin]]
    move_pin $iterm [resolve [dict get $endpoint net] [iterm_place $iterm]] touched
  }
  incr moved_endpoints
}

# Removed cells may drive no load but the next scan input of their chain, which then takes
# the removed flop's own scan input net.
set destroyed_nets 0
set bridged 0
foreach name $removed {
  set inst [$block findInst $name]
  set scan_in [$inst findITerm SI]
  set scan_net [expr { $scan_in eq "NULL" ? "NULL" : [$scan_in getNet] }]
  set chained {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![is_signal $net] } {
      continue
    }
    dict set touched [$net getName] 1
    if { ![$iterm isOutputSignal] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || [[$other getInst] getName] in $removed } {
        continue
      }
      if { $scan_net ne "NULL" && [is_scan_input $other] } {
        lappend chained $other
      } else {
        error "patch: removed cell $name still drives [$net getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if { $scan_net ne "NULL" && [string match scan_out* [$bterm getName]] } {
        lappend chained $bterm
      } else {
        error "patch: removed cell $name still drives port [$bterm getName]"
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach sink $chained {
    if { [string match *dbBTerm* $sink] } {
      $sink disconnect
      $sink connect $scan_net
    } else {
      move_pin $sink $scan_net touched
    }
    incr bridged
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr destroyed_nets
  }
}

# An output port's net takes the port's name again, as everywhere else in the netlist.
foreach endpoint [dict get $patch endpoints] {
  if { ![dict exists $endpoint port] } {
    continue
  }
  set bterm [$block findBTerm [dict get $endpoint port]]
  set net [$bterm getNet]
  if { [$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] eq "NULL" } {
    dict unset touched [$net getName]
    $net rename [$bterm getName]
    dict set touched [$net getName] 1
  }
}

# Every net whose pins changed is routed again in full.
set unrouted [unroute_nets [dict keys $touched]]
dict for {what count} $counts {
  puts "insert: $count $what"
}
puts "insert: $moved_endpoints endpoints moved ($kept_buffers through the output buffer of their port), [llength $removed] cells removed, $destroyed_nets nets left empty and removed"
puts "insert: $bridged scan links closed over removed flops"
puts "insert: [dict size $touched] nets touched, $unrouted of them had wires"

set file [open $::env(COUNTERS_CELLS) w]
puts $file "cell\tmaster\tkind\tclock"
foreach row $table {
  puts $file [join $row \t]
}
close $file
write_list $::env(COUNTERS_TOUCHED) [lsort [dict keys $touched]]
write_db $::env(COUNTERS_OUT)
write_def $::env(COUNTERS_OUT_DEF)
