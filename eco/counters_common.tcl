set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patch file
proc json_read { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set position 0
  set value [json_value $text position]
  json_skip $text position
  if { $position != [string length $text] } {
    error "$path: text after the value at character $position"
  }
  return $value
}

proc json_skip { text position_name } {
  upvar $position_name position
  regexp -start $position -indices {\A\s*} $text span
  set position [expr { [lindex $span 1] + 1 }]
}

proc json_expect { text position_name char } {
  upvar $position_name position
  json_skip $text position
  if { [string index $text $position] ne $char } {
    error "patch: '$char' expected at character $position"
  }
  incr position
}

# Objects come back as dicts and arrays as lists, and true, false and null as those words.
proc json_value { text position_name } {
  upvar $position_name position
  json_skip $text position
  set char [string index $text $position]
  if { $char eq "\{" } {
    incr position
    set object [dict create]
    json_skip $text position
    if { [string index $text $position] eq "\}" } {
      incr position
      return $object
    }
    while { 1 } {
      json_skip $text position
      if { [string index $text $position] ne "\"" } {
        error "patch: name expected at character $position"
      }
      set key [json_value $text position]
      json_expect $text position :
      dict set object $key [json_value $text position]
      json_skip $text position
      set char [string index $text $position]
      incr position
      if { $char eq "\}" } {
        return $object
      }
      if { $char ne "," } {
        error "patch: ',' or '\}' expected at character [expr { $position - 1 }]"
      }
    }
  }
  if { $char eq "\[" } {
    incr position
    set items {}
    json_skip $text position
    if { [string index $text $position] eq "\]" } {
      incr position
      return $items
    }
    while { 1 } {
      lappend items [json_value $text position]
      json_skip $text position
      set char [string index $text $position]
      incr position
      if { $char eq "\]" } {
        return $items
      }
      if { $char ne "," } {
        error "patch: ',' or '\]' expected at character [expr { $position - 1 }]"
      }
    }
  }
  if { $char eq "\"" } {
    if { ![regexp -start $position -indices {\A"((?:[^"\\]|\\.)*)"} $text span inner] } {
      error "patch: string not closed at character $position"
    }
    set position [expr { [lindex $span 1] + 1 }]
    return [subst -nocommands -novariables [string range $text [lindex $inner 0] [lindex $inner 1]]]
  }
  if { [regexp -start $position -indices {\A(?:-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?|true|false|null)} \
          $text span] } {
    set position [expr { [lindex $span 1] + 1 }]
    return [string range $text [lindex $span 0] [lindex $span 1]]
  }
  error "patch: value not read at character $position"
}

proc json_string { value } {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $value]\""
}

# names
# The database keeps a flattened register's brackets escaped, as read from the netlist's
# escaped names, so a patch name is looked up both ways.
proc escaped { name } {
  return [string map {\[ \\\[ \] \\\]} [string trimleft $name \\]]
}

proc new_inst_name { name } {
  return [escaped $name]
}

proc new_net_name { name } {
  if { [regexp {^[A-Za-z_][A-Za-z0-9_]*\[[0-9]+\]$} $name] } {
    return $name
  }
  return [escaped $name]
}

proc find_inst { name } {
  set block [ord::get_db_block]
  foreach candidate [list $name [escaped $name] [string trimleft $name \\]] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  return NULL
}

proc need_inst { name } {
  set inst [find_inst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc need_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc read_names { path } {
  set file [open $path]
  set names {}
  while { [gets $file line] >= 0 } {
    if { $line ne "" && ![string match "#*" $line] } {
      lappend names [lindex [split $line \t] 0]
    }
  }
  close $file
  return $names
}

# the new cells of a stage's table, by name
proc read_cells { path } {
  set cells {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { $line eq "" || [string match "#*" $line] || [string match "cell\t*" $line] } {
      continue
    }
    set fields [split $line \t]
    if { [llength $fields] != 4 } {
      error "$path: line not read: $line"
    }
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $file
  if { [dict size $cells] == 0 } {
    error "$path lists no cells"
  }
  return $cells
}

proc write_list { path items } {
  set file [open $path w]
  puts $file [join $items \n]
  close $file
}

# nets
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc is_signal { net } {
  return [expr { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} }]
}

proc is_physical_master { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc is_register_master { name } {
  return [regexp {^(SDF|DFF|DHL|DLL)} $name]
}

proc is_clock_sink { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr { $pin eq "CLK" && ([is_register_master $master] || [string match ICG* $master]) }]
}

# places, in database units
proc iterm_place { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

proc bterm_place { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc mean_place { places } {
  set count [llength $places]
  if { $count == 0 } {
    error "no places to average"
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# pins of a net, as places, leaving out one instance
proc net_places { net skip } {
  set places {}
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] ne $skip } {
      lappend places [iterm_place $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend places [bterm_place $bterm]
  }
  return $places
}

proc nearest_pin_distance { net place } {
  set best ""
  foreach pin_place [net_places $net ""] {
    set reach [distance $pin_place $place]
    if { $best eq "" || $reach < $best } {
      set best $reach
    }
  }
  return $best
}

# Copies of a value are the net itself and those behind non-inverting buffers. Delay cells
# are left out, since a copy behind them comes late.
proc value_copies { net } {
  set copies [list $net]
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
        continue
      }
      set output [output_iterm $inst]
      if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] ne "CLOCK" } {
        lappend copies [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $copies
}

# clock trees
# The leaves of a clock are the nets that drive register clock pins and are reached from its
# port through buffers alone, never through a clock gate. Each comes with the net above it.
proc clock_leaves { clock } {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "no clock port $clock"
  }
  return [leaves_below [$port getNet]]
}

proc leaves_below { root } {
  set leaves {}
  set queue [list [list $root ""]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net parent
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|CKBUF|HB)} $master] } {
        set output [output_iterm $inst]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] $net]
        }
      } elseif { [is_register_master $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        incr registers
      }
    }
    if { $registers > 0 } {
      lappend leaves [list $net $parent]
    }
  }
  if { [llength $leaves] == 0 } {
    error "no clock leaves below [$root getName]"
  }
  return $leaves
}

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [is_clock_sink $iterm] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Leaves of the scan enable's tree with its polarity that drive scan enable pins.
proc scan_enable_leaves { } {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    error "no scan_en port"
  }
  set leaves {}
  set queue [list [list [$port getNet] 0]]
  while { [llength $queue] } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set enables 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        set output [output_iterm $inst]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $inverted ^ [string match INV* $master] }]]
        }
      } elseif { [[$iterm getMTerm] getName] eq "SE" && ![string match spare_* [$inst getName]] } {
        incr enables
      }
    }
    if { $enables > 0 && !$inverted } {
      lappend leaves $net
    }
  }
  if { [llength $leaves] == 0 } {
    error "scan_en has no leaves"
  }
  return $leaves
}

proc nearest_net { nets place } {
  set best ""
  foreach net $nets {
    set reach [nearest_pin_distance $net $place]
    if { $reach ne "" && ($best eq "" || $reach < [lindex $best 0]) } {
      set best [list $reach $net]
    }
  }
  if { $best eq "" } {
    error "no net to choose from"
  }
  return [lindex $best 1]
}

# wires
proc unroute_nets { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc move_pin { iterm net touched_name } {
  upvar $touched_name touched
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# placement
proc site_step { } {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [list [[$row getSite] getWidth] [[$row getSite] getHeight]]
}

proc core_box { } {
  set box [[ord::get_db_block] getCoreArea]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# a cell put with its centre at a place, on the site grid inside the core, in the row's
# orientation
proc put_cell { inst place } {
  lassign [site_step] site_width row_height
  lassign [core_box] x_min y_min x_max y_max
  set master [$inst getMaster]
  set x [expr { [lindex $place 0] - [$master getWidth] / 2 }]
  set y [expr { [lindex $place 1] - [$master getHeight] / 2 }]
  set x [expr { $x_min + round(double($x - $x_min) / $site_width) * $site_width }]
  set y [expr { $y_min + round(double($y - $y_min) / $row_height) * $row_height }]
  set x [expr { min(max($x, $x_min), $x_max - [$master getWidth]) }]
  set y [expr { min(max($y, $y_min), $y_max - [$master getHeight]) }]
  set orient R0
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $y } {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Every placed cell but those named is locked while the detailed placer legalizes, and
# unlocked after. Returns the start cells that it moved, with how far.
proc legalize_new { new_names report } {
  set block [ord::get_db_block]
  set locked {}
  set places {}
  foreach inst [$block getInsts] {
    if { [dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    dict set places [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # New cells keep a few free sites beside them, so that their pins do not crowd the tracks
  # of the dense logic that they join.
  set padding [expr { [info exists ::env(COUNTERS_PLACE_PADDING)] ? $::env(COUNTERS_PLACE_PADDING) : 0 }]
  set padded [lmap name [dict keys $new_names] { $block findInst $name }]
  if { $padding > 0 } {
    set_placement_padding -instances $padded -left $padding -right $padding
  }
  set status [catch { detailed_placement -report_file_name $report } message]
  if { $padding > 0 } {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $status } {
    error "legalization failed: $message"
  }
  set moved {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if { [$inst getLocation] ne $place } {
      lappend moved [list $name [distance [$inst getLocation] $place]]
    }
  }
  return $moved
}

# spare clusters
proc spare_clusters { } {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster role] } {
      dict lappend clusters $cluster [list $role $inst]
    }
  }
  return $clusters
}

# Centres of the clusters that hold every role, each centre the middle of the cluster's box.
proc complete_cluster_centres { } {
  set clusters [spare_clusters]
  set roles {}
  dict for {cluster members} $clusters {
    foreach member $members {
      dict set roles [lindex $member 0] 1
    }
  }
  set centres {}
  dict for {cluster members} $clusters {
    if { [llength $members] != [dict size $roles] } {
      continue
    }
    set boxes [lmap member $members { [lindex $member 1] getBBox }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    dict set centres $cluster [list [expr { ($x_min + $x_max) / 2 }] [expr { ($y_min + $y_max) / 2 }]]
  }
  return [list [dict size $clusters] $centres]
}

# the farthest of the named cells from its nearest complete cluster, as {distance name}
proc farthest_from_clusters { names centres } {
  set worst {0 ""}
  foreach name $names {
    set place [inst_centre [[ord::get_db_block] findInst $name]]
    set best ""
    dict for {cluster centre} $centres {
      set reach [distance $place $centre]
      if { $best eq "" || $reach < $best } {
        set best $reach
      }
    }
    if { $best > [lindex $worst 0] } {
      set worst [list $best $name]
    }
  }
  return $worst
}

proc spare_places { } {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match spare_* [$inst getName]] } {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc microns { value } {
  return [format %.2f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# pin groups
# Cut a set of pins in two along its longer side until each part fits under the fan-out
# and within the reach, measured round its box.
proc split_pins { pins fanout span } {
  set places [lmap pin $pins { iterm_place $pin }]
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $pins] == 1 || ([llength $pins] <= $fanout && $width + $height <= $span) } {
    return [list $pins]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index 1 [lmap pin $pins place $places { list $pin [lindex $place $axis] }]]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_pins [lmap item [lrange $sorted 0 [expr { $half - 1 }]] { lindex $item 0 }] $fanout $span] \
    [split_pins [lmap item [lrange $sorted $half end] { lindex $item 0 }] $fanout $span]]
}

# scan chains
proc is_relay { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc scan_output { inst } {
  return [$inst findITerm [expr { [string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN" }]]
}

proc is_scan_input { iterm } {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr { ($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) }]
}

# the scan inputs and scan_out ports behind a net, through relays
proc chain_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_scan_input $iterm] } {
        lappend sinks $iterm
      } elseif { [is_relay [$iterm getInst]] && [output_iterm [$iterm getInst]] ne "NULL" } {
        set next [[output_iterm [$iterm getInst]] getNet]
        if { $next ne "NULL" } {
          lappend queue $next
        }
      }
    }
  }
  return $sinks
}

# Each chain from its port, as links {from sink} where sink is the next cell's scan input or
# the scan_out port, and from is the cell or port before it.
proc scan_chains { count } {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port eq "NULL" || [$port getNet] eq "NULL" } {
      error "scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set from $port
    set links {}
    while { 1 } {
      set sinks [chain_sinks $net]
      if { [llength $sinks] != 1 } {
        error "chain $chain forks or breaks after [llength $links] links ([llength $sinks] scan inputs behind [$net getName])"
      }
      set sink [lindex $sinks 0]
      lappend links [list $from $sink]
      if { [string match *dbBTerm* $sink] } {
        break
      }
      set from [$sink getInst]
      set net [[scan_output $from] getNet]
      if { $net eq "NULL" || [llength $links] > 100000 } {
        error "chain $chain ends at [$from getName]"
      }
    }
    dict set chains $chain $links
  }
  return $chains
}

proc chain_flops { links } {
  set count 0
  foreach link $links {
    set sink [lindex $link 1]
    if { [string match *dbITerm* $sink] && [string match SDFH* [[[$sink getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
