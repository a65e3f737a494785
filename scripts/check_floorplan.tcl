set failures 0
proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}
proc pass { message } {
  puts "ok   $message"
}

# flow settings
set settings [dict create]
# settings of the flow, a later file overriding an earlier one
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    error "setting $name is missing from $::env(FLOW_CONFIG)"
  }
  return [dict get $::settings $name]
}

set design $::env(FLOW_DESIGN)
if { [file extension $design] eq ".odb" } {
  read_db $design
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } {
  return [expr { $value / $::dbu }]
}

# outline and notch, from the die and the stated shares
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set notch_x [expr { $die_width * (1.0 - [setting NOTCH_WIDTH_SHARE]) }]
set notch_y [expr { $die_height * (1.0 - [setting NOTCH_HEIGHT_SHARE]) }]
set margin [setting OUTLINE_MARGIN]
set tolerance 0.3
proc in_notch { x0 y0 x1 y1 } {
  return [expr { [um $x1] > $::notch_x + $::tolerance && [um $y1] > $::notch_y + $::tolerance
    && [um $x0] < $::die_width && [um $y0] < $::die_height }]
}
set ratio [expr { $die_width / $die_height }]
if { abs($ratio - [setting OUTLINE_ASPECT]) > 0.01 } {
  fail [format "outline %.2f x %.2f um is %.3f:1, not %s:1" $die_width $die_height $ratio [setting OUTLINE_ASPECT]]
}

# starting utilization on the L-shaped core
set record [open $::env(FLOW_RESULTS)/outline.txt]
set outline [dict create]
foreach line [split [read $record] "\n"] {
  if { [llength $line] > 1 } {
    dict set outline [lindex $line 0] [lrange $line 1 end]
  }
}
close $record
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [um [expr { [$box xMax] - [$box xMin] }]] * [um [expr { [$box yMax] - [$box yMin] }]] }]
  }
}
set core_width [um [expr { [$core xMax] - [$core xMin] }]]
set core_height [um [expr { [$core yMax] - [$core yMin] }]]
set l_core [expr { $core_width * $core_height - ($die_width - $notch_x) * ($die_height - $notch_y) }]
set utilization [expr { 100.0 * ([dict get $outline cell_area_um2] + $macro_area) / $l_core }]
set target [expr { 100.0 * [setting START_UTILIZATION] }]
if { abs([lindex [dict get $outline die_um] 0] - $die_width) > 0.01 } {
  fail "the outline record does not belong to this die"
} elseif { abs($utilization - $target) > 1.0 } {
  fail [format "starting utilization %.2f%% is off %.0f%% by more than 1" $utilization $target]
} else {
  pass [format "starting utilization %.2f%% of %.0f um2" $utilization $l_core]
}

# memory columns: two high, set a one row above set b, pins facing alternately, left arm only
set before $failures
set set_gap [expr { round([setting MEMORY_SET_GAP] * $dbu) }]
set column_need [expr { [setting MEMORY_COLUMN_HEIGHT] + [setting MEMORY_SET_GAP] + 2.0 * [setting MACRO_ROWS_HALO_Y] }]
if { $core_height < $column_need } {
  fail [format "core height %.2f um is below the memory column's %.2f um" $core_height $column_need]
}
set columns [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    fail "macro [$inst getName] is turned ([$inst getOrient])"
  }
  if { $master eq "fakeram_256x128" } {
    dict lappend columns [$box xMin] $inst
    if { [um [$box xMax]] > $notch_x - $margin } {
      fail "pixel memory [$inst getName] lies outside the left arm"
    }
  } elseif { [um [$box yMax]] > $notch_y - $margin || [um [$box xMin]] < $notch_x - $margin } {
    fail "error memory [$inst getName] lies outside the bottom arm"
  }
}
set facing {MY R0 MY R0 MY}
set index 0
foreach x [lsort -integer [dict keys $columns]] {
  set pair [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }} } } [dict get $columns $x]]
  lassign $pair lower upper
  if { [llength $pair] != 2 || [[$upper getBBox] yMin] - [[$lower getBBox] yMax] != $set_gap
       || [regsub {_[ab]([0-9])[./].*} [$lower getName] {\1}] ne [regsub {_[ab]([0-9])[./].*} [$upper getName] {\1}] } {
    fail "column at x [um $x] is not one bank in two memories one row apart: [lmap inst $pair { $inst getName }]"
  } elseif { [$lower getOrient] ne [lindex $facing $index] || [$upper getOrient] ne [lindex $facing $index] } {
    fail "column [expr { $index + 1 }] is [$lower getOrient], its pins do not face its channel"
  }
  incr index
}
if { $index != 5 } {
  fail "$index pixel memory columns, not 5"
}
if { $failures == $before } {
  pass [format "five memory columns of %.2f um in a core of %.2f um, unturned, pins facing the channels and the lanes" \
    $column_need $core_height]
}

# notch keep-out on every layer
set before $failures
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    fail "row [$row getName] enters the notch"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    fail "instance [$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
        fail "supply wire of [$net getName] enters the notch"
        break
      }
    }
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [um [$box xMin]] <= $notch_x + $tolerance && [um [$box yMin]] <= $notch_y + $tolerance
       && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] } {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if { [lsearch -exact $covered $layer] < 0 } {
    fail "no routing obstruction covers the notch on $layer"
  }
}

# signal wires: layers and the notch
set top_signal [setting MAX_ROUTING_LAYER]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
if { $top_signal ne "M7" } {
  fail "signals may route up to $top_signal, not M7"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  $decoder begin $wire
  set previous ""
  set faults {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT } {
      set previous ""
      if { [[$decoder getLayer] getRoutingLevel] > $top_level } {
        lappend faults "routes on [[$decoder getLayer] getName]"
      }
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous ne "" } {
        lassign [concat $previous $point] x0 y0 x1 y1
        if { [in_notch [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]] } {
          lappend faults "is wired through the notch"
        }
      }
      set previous $point
    }
  }
  foreach fault [lsort -unique $faults] {
    fail "net [$net getName] $fault"
  }
}

# pin sides
set lanes_left 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set lanes_left [expr { max($lanes_left, [um [[$inst getBBox] xMax]]) }]
  }
}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set left [expr { $x < 1.0 }]
  set right [expr { $x > $die_width - 1.0 }]
  set bottom [expr { $y < 1.0 }]
  switch -glob $name {
    dbk_* { set good [expr { $left && $y >= $die_height / 2 }] }
    src_* { set good [expr { $left && $y < $die_height / 2 }] }
    res_* - axil_* { set good [expr { $bottom && $x >= $notch_x }] }
    clk - reg_clk - rst_n - reg_rst_n { set good [expr { $bottom && $x > $lanes_left && $x < $notch_x }] }
    scan_* { set good [expr { $right && $y < $notch_y }] }
    default { set good 0 }
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
        set good 0
      }
    }
  }
  if { !$good } {
    fail [format "port %s at %.2f %.2f um is off its side or layer" $name $x $y]
  }
}
if { $failures == $before } {
  pass "notch clear on every layer, pins on their sides, signals on M1 to $top_signal"
}

# scan: chains by their connections, from scan_in to scan_out
proc is_relay { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc output_term { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# scan inputs that a net reaches through buffers and inverters
proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { ($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) } {
        lappend sinks $iterm
      } elseif { [is_relay $inst] && [output_term $inst] ne "NULL" && [[output_term $inst] getNet] ne "NULL" } {
        lappend nets [[output_term $inst] getNet]
      }
    }
  }
  return $sinks
}

# port behind a pin, through buffers, inverters and clock gates
proc source_port { iterm } {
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
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_relay $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [lsearch -exact [setting RESET_PORTS] [$bterm getName]] >= 0 } {
        return 1
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [string match SDFH* [[$source getMaster] getName]] } {
      return [expr { [source_port [$source findITerm CLK]] ne [source_port [$inst findITerm CLK]] }]
    }
    if { ![is_relay $source] } {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  }
  if { ([string match SDFH* $master] || [string match ICG* $master])
       && [source_port [$inst findITerm SE]] ne "scan_en" } {
    fail "scan enable of [$inst getName] does not come from scan_en"
  }
  if { [regexp {^(DFF|DHL)} $master] } {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}

set before $failures
set chains [setting SCAN_CHAINS]
set lengths {}
set on_chains 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
  set clocks {}
  set flops 0
  set latches 0
  set last ""
  set end ""
  while { $net ne "NULL" && $flops + $latches <= $scan_flops } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      fail "chain $chain forks or breaks after [expr { $flops + $latches }] cells"
      break
    }
    set sink [lindex $sinks 0]
    if { [string match *BTerm* $sink] } {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if { [string match DLL* [[$inst getMaster] getName]] } {
      incr latches
      if { [source_port [$inst findITerm CLK]] ne [lindex $clocks end] } {
        fail "lockup latch [$inst getName] is not clocked by the launching clock"
      }
      lappend clocks latch
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set clock [source_port [$inst findITerm CLK]]
      if { [lindex $clocks end] ne $clock } {
        lappend clocks $clock
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend lengths $flops
  incr on_chains $flops
  set expected [expr { $chain == $chains - 1 ? {reg_clk latch clk} : {clk} }]
  if { $end ne "scan_out\[$chain\]" } {
    fail "chain $chain does not end on scan_out\[$chain\]"
  } elseif { $clocks ne $expected } {
    fail "chain $chain runs through $clocks, not $expected"
  } elseif { $last ne "" && [first_stage $last] } {
    fail "chain $chain ends on the first stage [$last getName]"
  }
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
if { $scan_flops == 0 || $on_chains != $scan_flops } {
  fail "$on_chains of $scan_flops scan flops are on the chains"
} elseif { $spread > 1 } {
  fail "chain lengths $lengths differ by $spread"
} elseif { $failures == $before } {
  pass "$chains scan chains of $lengths flops"
}

# macros: inside the core, on the grid, apart
set before $failures
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
set macros [lmap pair $macros { lindex $pair 0 }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { [$other getName] <= $name } {
      continue
    }
    set far [$other getBBox]
    if { [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if { [llength $macros] != 12 } {
  fail "[llength $macros] macros, not 12"
} elseif { $failures == $before } {
  pass "12 macros fixed inside the core, on the grid and apart"
}

# every supply pin on its supply net
set before $failures
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 5 } {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a [string tolower $type] net"
      }
    }
  }
}
if { $unconnected > 5 } {
  fail "$unconnected supply pins in all are unconnected"
} elseif { $failures == $before } {
  pass "every supply pin is on its supply net"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all pass"
