set db [ord::get_db]
set block [ord::get_db_block]

# The pins are placed by script, so the flow skipped its first global placement. It runs
# here, since the chains follow the cells' locations.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY)
}

proc is_relay { inst } {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc inputs { inst } {
  set terms {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend terms $iterm
    }
  }
  return $terms
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# port that a clock pin hangs from, through buffers and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_relay $inst] } {
      set input [lindex [inputs $inst] 0]
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      set input [$inst findITerm CLK]
    } else {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A flop that samples a reset port or another clock's flop is a synchronizer's first
# stage, and no chain may end on it.
proc first_stage { inst clock } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [lsearch -exact $::env(RESET_PORTS) [$bterm getName]] >= 0 } {
        return 1
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [string match SDFH* [[$source getMaster] getName]] } {
      return [expr { [clock_port [$source findITerm CLK]] ne $clock }]
    }
    if { ![is_relay $source] } {
      return 0
    }
    set net [[lindex [inputs $source] 0] getNet]
  }
  return 0
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order by location: the left half of the group goes up in a snake of 5 um bands and the
# right half comes down, so that both chain ends lie at the bottom near the scan pins.
proc snake { insts } {
  set band [expr { 5 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set items [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr { [llength $items] / 2 }]
  set order {}
  foreach part [list [lrange $items 0 $half-1] [lrange $items $half end]] direction {-increasing -decreasing} {
    set rows [dict create]
    foreach item $part {
      lassign $item inst x y
      dict lappend rows [expr { $y / $band }] [list $inst $x]
    }
    set flip 0
    foreach key [lsort -integer $direction [dict keys $rows]] {
      set row [lmap item [lsort -integer -index 1 [dict get $rows $key]] { lindex $item 0 }]
      lappend order {*}[expr { $flip ? [lreverse $row] : $row }]
      set flip [expr { !$flip }]
    }
  }
  return $order
}

# scan flops by clock
set core_flops {}
set register_flops {}
set ::first_stages [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  switch $clock {
    clk { lappend core_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { error "scan flop [$inst getName] has no clock from clk or reg_clk" }
  }
  if { [first_stage $inst $clock] } {
    dict set ::first_stages $inst 1
  }
}

# Chain lengths differ by one at most. The last chain takes the register clock's flops and
# is topped up with the core flops nearest to them.
set chains $::env(SCAN_CHAINS)
set total [expr { [llength $core_flops] + [llength $register_flops] }]
set length [expr { $total / $chains }]
set longer [expr { $total % $chains }]
set last_length [expr { $length + ($chains - 1 < $longer) }]
set top_up [expr { $last_length - [llength $register_flops] }]
if { $top_up < 0 } {
  error "the register clock has [llength $register_flops] flops, over one chain of $last_length"
}
set sum_x 0
set sum_y 0
foreach inst $register_flops {
  lassign [location $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr { $sum_x / max(1, [llength $register_flops]) }]
set centre_y [expr { $sum_y / max(1, [llength $register_flops]) }]
set by_distance [lsort -integer -index 1 [lmap inst $core_flops {
  lassign [location $inst] x y
  list $inst [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
}]]
set last_core [lmap item [lrange $by_distance 0 [expr { $top_up - 1 }]] { lindex $item 0 }]
set other_core [lmap item [lrange $by_distance $top_up end] { lindex $item 0 }]

# core chains in vertical slices of equal count
set by_x [lsort -integer -index 1 [lmap inst $other_core { list $inst [lindex [location $inst] 0] }]]
set start 0
set members [dict create]
for { set chain 0 } { $chain < $chains - 1 } { incr chain } {
  set count [expr { $length + ($chain < $longer) }]
  dict set members $chain [snake [lmap item [lrange $by_x $start [expr { $start + $count - 1 }]] { lindex $item 0 }]]
  incr start $count
}

# The lockup latch sits where chain 7 changes clock, clocked like the launching flop.
set register_order [snake $register_flops]
set core_order [snake $last_core]
set last_register [lindex $register_order end]
set latch_master [$db findMaster [regsub {^SDFHx[0-9]+} [[$last_register getMaster] getName] DLLx1]]
set latch [odb::dbInst_create $block $latch_master scan_lockup_latch]
[$latch findITerm CLK] connect [[$last_register findITerm CLK] getNet]
lassign [$last_register getLocation] x y
$latch setLocation $x $y
$latch setPlacementStatus PLACED
global_connect
dict set members [expr { $chains - 1 }] [concat $register_order [list $latch] $core_order]

# A chain never ends on a first stage or on a flop whose output is a port already.
proc usable_tail { inst } {
  if { [dict exists $::first_stages $inst] } {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr { $net eq "NULL" || [llength [$net getBTerms]] == 0 }]
}

proc output_net { inst } {
  set pin [expr { [string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN" }]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc input_pin { inst } {
  return [$inst findITerm [expr { [string match DLL* [[$inst getMaster] getName]] ? "D" : "SI" }]]
}

# The tail drives scan_out, which the functional constraints time as an output, so of the
# last flops in the order it is the one with the lightest output nearest to the port.
proc pick_tail { order port } {
  set box [$port getBBox]
  set best ""
  for { set i [expr { [llength $order] - 1 }] } { $i > 0 && $i >= [llength $order] - 32 } { incr i -1 } {
    set inst [lindex $order $i]
    if { ![usable_tail $inst] } {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    set loads [expr { $net eq "NULL" ? 0 : [llength [$net getITerms]] }]
    lassign [location $inst] x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best eq "" || $loads < $best_loads || ($loads == $best_loads && $distance < $best_distance) } {
      set best $i
      set best_loads $loads
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no flop near the end of the order can end a chain"
  }
  return [concat [lreplace $order $best $best] [list [lindex $order $best]]]
}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set order [pick_tail [dict get $members $chain] [$block findBTerm "scan_out\[$chain\]"]]

  # port to head
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  [input_pin [lindex $order 0]] connect $net

  # flop to flop
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    [input_pin $to] connect [output_net $from]
  }

  # tail to port, in place of the constant that the netlist drives it with
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if { $old ne "NULL" } {
    $scan_out disconnect
    while { $old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1 } {
      set driver [net_driver $old]
      odb::dbNet_destroy $old
      set old NULL
      if { $driver ne "NULL" } {
        set inst [$driver getInst]
        set input [lindex [inputs $inst] 0]
        set old [expr { $input eq "" ? "NULL" : [$input getNet] }]
        odb::dbInst_destroy $inst
      }
    }
  }
  $scan_out connect [output_net [lindex $order end]]
  puts "Scan chain $chain: [llength $order] cells, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
