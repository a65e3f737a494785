set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell { master } {
  return [regexp {^(BUF|CKINV|INV)} [$master getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Leaf nets of a clock's free-running tree: below buffers and inverters only, so that no
# memory hangs behind a clock gate.
proc free_leaf_nets { net } {
  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [is_tree_cell $master] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } elseif { [dict exists $::flops [[$iterm getInst] getName]] } {
        incr registers
      }
    }
    if { $registers > 0 && [driver_of $net] ne "" } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock gates and memories are sequential cells too, and a net that only reaches them is no
# leaf.
set ::flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if { ![[[ord::get_db_block] findInst [get_full_name $cell]] isBlock] } {
    dict set ::flops [get_full_name $cell] 1
  }
}

# memories on the register tree
# Each memory gets a copy of the leaf buffer nearest its clock pin, on that buffer's input
# net, so it sees the registers' latency. The pin is 25 fF, too much to add to a leaf net.
# The copy stands halfway between the leaf buffer and the pin, which splits the new wire
# between the upper net and the memory's own, and keeps the slew of both under the limit.
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name clock_name net_name
  set memory_pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [iterm_center $memory_pin] memory_x memory_y
  set nearest ""
  set nearest_distance ""
  foreach leaf [free_leaf_nets [$block findNet $net_name]] {
    set driver [driver_of $leaf]
    lassign [iterm_center $driver] x y
    set distance [expr { abs($x - $memory_x) + abs($y - $memory_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    error "no leaf of the $clock_name tree for $inst_name"
  }
  set leaf_buffer [$nearest getInst]
  set input_net ""
  foreach iterm [$leaf_buffer getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    }
  }
  set name memory_clock_$index
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $memory_pin connect $net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation [expr { ($memory_x + $leaf_x) / 2 }] [expr { ($memory_y + $leaf_y) / 2 }]
  $buffer setPlacementStatus PLACED
  puts [format "Memory clock: %s/%s from a copy of %s, %.1f um away, on %s" $inst_name $pin_name \
    [$leaf_buffer getName] [expr { double($nearest_distance) / $dbu }] [$input_net getName]]
  incr index
}
global_connect
estimate_parasitics -placement

# register clock against core clock
# The register clock's tree is far smaller than the core clock's, so it reaches its registers
# about half a core tree earlier. The register file exchanges data with core registers every
# cycle, so buffers go in at the root of the register clock until the mean latencies of the
# registers on crossing paths agree.
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set pins [regsub {/[^/]+$} [get_full_name $pin] ""] $pin
  }
  return $pins
}

proc crossing_latency { clock other } {
  set own [register_clock_pins $clock]
  set found {}
  foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1] {
      set inst [regsub {/[^/]+$} [get_full_name [get_property $end $side]] ""]
      if { [dict exists $own $inst] } {
        dict set found $inst [dict get $own $inst]
      }
    }
  }
  if { ![dict size $found] } {
    error "no register of $clock on a path to or from $other"
  }
  set sum 0.0
  foreach pin [dict values $found] {
    set sum [expr { $sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
  }
  return [list [expr { $sum / [dict size $found] }] [dict size $found]]
}

set root_net [[$block findBTerm reg_clk] getNet]
set root_master [$db findMaster BUFx12_ASAP7_75t_L]
set stage 0
set previous_latency ""
while { 1 } {
  lassign [crossing_latency clk reg_clk] core_latency core_count
  lassign [crossing_latency reg_clk clk] register_latency register_count
  set gap [expr { $core_latency - $register_latency }]
  puts [format "Crossing registers: clk %.1f ps over %d, reg_clk %.1f ps over %d, after %d root buffers" \
    $core_latency $core_count $register_latency $register_count $stage]
  if { $previous_latency ne "" && $gap < ($register_latency - $previous_latency) / 2 } {
    break
  }
  if { $gap <= 0 } {
    break
  }
  if { $stage == 20 } {
    error "the register clock is still [format %.1f $gap] ps ahead after $stage root buffers"
  }
  set previous_latency $register_latency
  set name reg_clk_delay_$stage
  set buffer [odb::dbInst_create $block $root_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $root_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  incr stage
}

# Port delays count from the mean arrival at the registers, which the tree has just set, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The HB delay cells serve hold only, and stay out of the setup repair.
set_dont_use [get_lib_cells */HB*]
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
