foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DESIGN)
source $::env(FLOW_RC)
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set label "$stage $mode $corner"
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# parasitics of the stage
switch $::env(FLOW_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $reports/${stage}_$corner.spef
    read_spef $reports/${stage}_$corner.spef
  }
}

# Behind the tree, port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]

# slack per clock
set summary [open $reports/${stage}_timing_${mode}_$corner.txt w]
foreach clock {clk reg_clk} {
  foreach delay {max min} {
    set worst ""
    set total 0.0
    set failing 0
    set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set slack [get_property $end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    if { $worst eq "" } {
      error "no $delay paths to $clock in $mode mode"
    }
    set line [format "%s %s %s: worst %.1f ps, total %.1f ps, %d of %d ends fail" $label $clock \
      [expr { $delay eq "max" ? "setup" : "hold" }] $worst $total $failing [llength $ends]]
    puts $line
    puts $summary $line
    foreach end [lrange $ends 0 9] {
      puts $summary [format "  %8.1f  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1 \
  > $reports/${stage}_setup_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 \
  > $reports/${stage}_hold_${mode}_$corner.txt

# clock tree at the registers, memories aside
proc instance_of { pin } {
  return [regsub {/[^/]+$} [get_full_name $pin] ""]
}

proc port_registers { } {
  set found {}
  foreach end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [instance_of [get_property $end endpoint]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set found [instance_of [get_property $end startpoint]] 1
  }
  return $found
}

set at_ports [port_registers]
foreach clock {clk reg_clk} {
  set latencies {}
  set slews {}
  set ideal 0
  set untreed 0
  set source_net [[$block findBTerm $clock] getNet]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [instance_of $pin]
    if { [[$block findInst $inst] isBlock] } {
      continue
    }
    if { [[[$block findInst $inst] findITerm [get_name $pin]] getNet] eq $source_net } {
      incr untreed
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      incr ideal
      continue
    }
    dict set latencies $inst [expr { ($early + $late) / 2 }]
    lappend slews [get_property $pin slew_max]
  }
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set worst_offset 0.0
  set worst_register ""
  set port_count 0
  dict for {inst latency} $latencies {
    if { [dict exists $at_ports $inst] } {
      incr port_count
      if { abs($latency - $mean) > $worst_offset } {
        set worst_offset [expr { abs($latency - $mean) }]
        set worst_register $inst
      }
    }
  }
  set period [get_property [get_clocks $clock] period]
  set bar [expr { max(0.05 * $period, 30.0) }]
  set line [format "%s %s tree: %d registers, %d unclocked, %d on the port net, latency %.1f to %.1f ps (mean %.1f, skew %.1f), clock pin slew at most %.1f ps, port registers at most %.1f ps from the mean over %d (bar %.1f, %s)" \
    $label $clock [llength $values] $ideal $untreed [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] $mean [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }] \
    [tcl::mathfunc::max {*}$slews] $worst_offset $port_count $bar $worst_register]
  puts $line
  puts $summary $line
}

# overflow of the saved global route against the derated capacity of its gcells
if { $::env(FLOW_PARASITICS) eq "global_routing" && $mode eq "func" && $corner eq "slow" } {
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set overflow 0.0
  set crowded 0
  set tech [$block getTech]
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  for { set level $lowest } { $level <= $highest } { incr level } {
    set layer [$tech findRoutingLayer $level]
    for { set i 0 } { $i < $columns } { incr i } {
      for { set j 0 } { $j < $rows } { incr j } {
        set excess [expr { [$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j] }]
        if { $excess > 0 } {
          set overflow [expr { $overflow + $excess }]
          incr crowded
        }
      }
    }
  }
  set line [format "%s overflow: %.0f tracks in %d gcells" $label $overflow $crowded]
  puts $line
  puts $summary $line
}

# cells and area
if { $mode eq "func" && $corner eq "slow" } {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  set slvt 0
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      incr physical
    } else {
      set cells [expr { $cells + $area }]
      incr count
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr { $rows + double([$box dx]) * [$box dy] / ($dbu * $dbu) }]
  }
  set filled 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      set filled [expr { $filled + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    }
  }
  set line [format "%s cells: %d cells, %.1f um2, macros %.1f um2, SLVT %.1f%%, %d tap and fill cells, rows %.2f%% covered" \
    $label $count $cells $macros [expr { 100.0 * $slvt / $count }] $physical [expr { 100.0 * $filled / $rows }]]
  puts $line
  puts $summary $line
}
close $summary
