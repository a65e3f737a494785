read_db $::env(METAL_START)
source $::env(METAL_SCRIPTS)/wires.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Touched nets are routed again in full, so one whose wires reach above this level would
# re-cut masks that the change keeps.
set top_level $::env(METAL_TOP_LEVEL)
set skew_penalty [expr { round($::env(METAL_SKEW_PENALTY) * $units) }]

set levels {}
proc low_enough { net } {
  upvar #0 levels levels
  set name [$net getName]
  if { ![dict exists $levels $name] } {
    set level 0
    if { [$net getWire] ne "NULL" } {
      foreach shape [wire_shapes $net] {
        set level [expr { max($level, [lindex $shape 1]) }]
      }
    }
    dict set levels $name $level
  }
  return [expr { [dict get $levels $name] <= $::top_level }]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# change table
set rows {}
set file [open $::env(METAL_CHANGE)]
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || $line eq "" } {
    continue
  }
  if { [string match "cell\t*" $line] } {
    continue
  }
  set fields [split $line \t]
  if { [llength $fields] != 6 } {
    error "change table line not read: $line"
  }
  lappend rows $fields
}
close $file

# This is the metal change's connect script with another choice of spare cells, kept as a copy
# so that the metal-change database is rebuilt by its own script unchanged. A second change
# must skip the spares that the first used, and cells of one bit share one cluster.

# Spare cells by cluster and role. A cluster counts when all its cells are still free: every
# input on the cluster's own tie nets and no output connected, as the spare-cell stage left them.
proc spare_free { inst cluster } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { $net ne "NULL" } {
        return 0
      }
    } elseif { $net eq "NULL" || [$net getName] ni [list spare_${cluster}_hi spare_${cluster}_lo] } {
      return 0
    }
  }
  return 1
}

set roles {}
set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> cluster role] && $role ni {tiehi tielo} } {
    dict lappend spares $cluster [list $role $inst]
    dict set roles $role 1
  }
}
set complete {}
set centres {}
dict for {cluster members} $spares {
  if { [llength $members] != [dict size $roles] } {
    continue
  }
  if { [llength [lsearch -all -inline -not [lmap member $members { spare_free [lindex $member 1] $cluster }] 1]] > 0 } {
    continue
  }
  lappend complete $cluster
  set places [lmap member $members { centre [lindex $member 1] }]
  dict set centres $cluster [list [expr { [tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places] }] \
    [expr { [tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places] }]]
}
puts "error clear: [dict size $spares] clusters, [llength $complete] complete and free"

# The cells that share a near list take one cluster, the free one whose centre lies nearest the
# centre of that list, and no cluster serves two lists.
set groups {}
foreach row $rows {
  lassign $row cell kind near pin net function
  if { $cell eq "-" } {
    continue
  }
  if { ![dict exists $groups $near] || $cell ni [dict get $groups $near] } {
    dict lappend groups $near $cell
    dict set kinds $cell $kind
  }
}
set taken {}
set cells {}
dict for {near members} $groups {
  set places [lmap name $near { centre [find_inst $name] }]
  set target [list [expr { [tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places] }] \
    [expr { [tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places] }]]
  set best ""
  foreach cluster $complete {
    if { [dict exists $taken $cluster] } {
      continue
    }
    set reach [distance $target [dict get $centres $cluster]]
    if { $best eq "" || $reach < [lindex $best 0] } {
      set best [list $reach $cluster]
    }
  }
  if { $best eq "" } {
    error "no free cluster for $members"
  }
  lassign $best reach cluster
  dict set taken $cluster 1
  set used {}
  foreach cell $members {
    set kind [dict get $kinds $cell]
    set found ""
    foreach member [dict get $spares $cluster] {
      lassign $member role inst
      if { [string match ${kind}* $role] && ![dict exists $used $role] } {
        set found $member
        break
      }
    }
    if { $found eq "" } {
      error "cluster $cluster has no $kind for $cell"
    }
    lassign $found role inst
    dict set used $role 1
    dict set cells $cell [list $inst $cluster $role [expr { double($reach) / $units }]]
    puts [format "error clear: %s on %s, cluster %.2f um from its near list" $cell [$inst getName] \
      [expr { double($reach) / $units }]]
  }
}

# existing nets are found before any pin moves
set before {}
foreach row $rows {
  lassign $row cell kind near pin net function
  if { [regexp {^pin:(.+)/([^/]+)$} $net -> name pin_name] } {
    dict set before $net [[find_iterm [find_inst $name] $pin_name] getNet]
  } elseif { [regexp {^net:(.+)$} $net -> name] } {
    set found [$block findNet $name]
    if { $found eq "NULL" } {
      error "no net $name"
    }
    dict set before $net $found
  }
}

set touched {}
proc touch { net } {
  upvar #0 touched touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] $net
  }
}

proc move_pin { iterm net } {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The clock gate above a leaf, or the clock port where there is none, found by walking the
# tree's buffers upwards.
proc tree_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|CKBUF|HB)} $master] } {
      return [$driver getName]
    }
    set net [[find_iterm $driver A] getNet]
  }
}

# Of the leaves under the same clock gate, or none, as the named registers, the one with a
# clock pin nearest the flop, so that the new branch is short and the flop's clock arrives with
# its neighbours'.
proc nearest_leaf { pattern flop } {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      dict set roots [tree_root [[find_iterm $inst CLK] getNet]] 1
    }
  }
  if { [dict size $roots] != 1 } {
    error "registers $pattern hang under [dict size $roots] clock roots: [dict keys $roots]"
  }
  set root [lindex [dict keys $roots] 0]
  set best ""
  set leaf_roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match *DF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set net [[find_iterm $inst CLK] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set reach [distance [centre $inst] [centre $flop]]
    if { $best ne "" && $reach >= [lindex $best 0] } {
      continue
    }
    if { ![dict exists $leaf_roots [$net getName]] } {
      dict set leaf_roots [$net getName] [tree_root $net]
    }
    if { [dict get $leaf_roots [$net getName]] eq $root && [low_enough $net] } {
      set best [list $reach $net $inst]
    }
  }
  if { $best eq "" } {
    error "no leaf under $root within level $::top_level"
  }
  return [lindex $best 1]
}

# The chain link whose detour through the flop is shortest. Both ends are on leaves of the
# ungated core clock, so that the flop joins a chain of its own clock with no lockup latch, and
# a link that leaves a flop on the new flop's own leaf counts the skew penalty less, since
# the short scan path into the new flop then sees no skew.
proc nearest_link { flop } {
  set best ""
  set here [centre $flop]
  set own_leaf [[find_iterm $flop CLK] getNet]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]] } {
      continue
    }
    set clock [[find_iterm $inst CLK] getNet]
    if { $clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$clock getName]] } {
      continue
    }
    set scan_in [find_iterm $inst SI]
    set net [$scan_in getNet]
    if { $net eq "NULL" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match SDFH* [[$driver getMaster] getName]] } {
      continue
    }
    set driver_clock [[find_iterm $driver CLK] getNet]
    if { $driver_clock eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$driver_clock getName]] } {
      continue
    }
    set detour [expr { [distance [centre $driver] $here] + [distance $here [centre $inst]] -
      [distance [centre $driver] [centre $inst]] }]
    set cost [expr { $driver_clock eq $own_leaf ? $detour : $detour + $::skew_penalty }]
    if { $best ne "" && $cost >= [lindex $best 3] } {
      continue
    }
    if { [low_enough $net] && [low_enough [[find_iterm $inst SE] getNet]] } {
      set best [list $detour $driver $inst $cost]
    }
  }
  if { $best eq "" } {
    error "no chain link on the core clock"
  }
  return $best
}

# new nets
proc new_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet clear_$name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block clear_$name]
    $net setSigType SIGNAL
  }
  return $net
}

# connections
set links {}
foreach row $rows {
  lassign $row cell kind near pin net function
  if { $cell eq "-" } {
    regexp {^(.+)/([^/]+)$} $pin -> name pin_name
    set iterm [find_iterm [find_inst $name] $pin_name]
  } else {
    set inst [lindex [dict get $cells $cell] 0]
    set iterm [find_iterm $inst $pin]
  }
  if { [regexp {^new:(.+)$} $net -> name] } {
    move_pin $iterm [new_net $name]
  } elseif { [dict exists $before $net] } {
    move_pin $iterm [dict get $before $net]
  } elseif { [regexp {^clock:(.+)$} $net -> pattern] } {
    set leaf [nearest_leaf $pattern $inst]
    move_pin $iterm $leaf
    puts "error clear: $cell $pin on [$leaf getName]"
  } elseif { $net eq "scan" } {
    continue
  } else {
    error "change table net not understood: $net"
  }
}

# Scan last, once the flop's output net is known. The flop goes between the ends of the link
# and takes the scan enable of the flop after it.
foreach row $rows {
  lassign $row cell kind near pin net function
  if { $net ne "scan" || $pin ne "SI" } {
    continue
  }
  set inst [lindex [dict get $cells $cell] 0]
  lassign [nearest_link $inst] detour driver next cost
  set next_in [find_iterm $next SI]
  move_pin [find_iterm $inst SI] [$next_in getNet]
  move_pin $next_in [[find_iterm $inst QN] getNet]
  dict set links $cell [list [$driver getName] [$next getName] [expr { double($detour) / $units }]]
  puts [format "error clear: %s stitched between %s and %s, %.2f um of detour" $cell [$driver getName] \
    [$next getName] [expr { double($detour) / $units }]]
}
foreach row $rows {
  lassign $row cell kind near pin net function
  if { $net eq "scan" && $pin eq "SE" } {
    set next [find_inst [lindex [dict get $links $cell] 1]]
    move_pin [find_iterm [lindex [dict get $cells $cell] 0] SE] [[find_iterm $next SE] getNet]
  }
}

# Every net whose pins changed is routed again in full, ties included, since a wire left to a
# pin that moved to another net would short it.
set unrouted 0
dict for {name net} $touched {
  if { ![low_enough $net] } {
    error "$name has wires above level $top_level"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "error clear: [dict size $touched] nets touched, $unrouted of them had wires"

set file [open $::env(METAL_TOUCHED) w]
puts $file [join [dict keys $touched] \n]
close $file

set file [open $::env(METAL_CELLS) w]
puts $file "# generated by eco/error_clear.tcl: spare cells that the change uses"
puts $file "cell\tinstance\tcluster\trole\tdistance_um"
dict for {cell fields} $cells {
  lassign $fields inst cluster role reach
  puts $file [format "%s\t%s\t%s\t%s\t%.2f" $cell [$inst getName] $cluster $role $reach]
}
close $file

set file [open $::env(METAL_LINKS) w]
puts $file "# generated by eco/error_clear.tcl: scan chain links that the new flops join"
puts $file "cell\tfrom\tto\tdetour_um"
dict for {cell fields} $links {
  lassign $fields from to detour
  puts $file [format "%s\t%s\t%s\t%.2f" $cell $from $to $detour]
}
close $file

write_db $::env(METAL_OUT)
write_def $::env(METAL_OUT_DEF)
