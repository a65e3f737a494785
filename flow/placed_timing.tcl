foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_MODE_SDC)
source $::env(FLOW_RC)
set mode $::env(FLOW_MODE)
set reports $::env(FLOW_REPORTS)

estimate_parasitics -placement

# slack per clock, worst paths by register for the logic's owners
set summary [open $reports/placed_timing_$mode.txt w]
foreach clock {clk reg_clk} {
  foreach delay {max min} {
    set worst ""
    set total 0.0
    set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set slack [get_property $end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
      }
    }
    if { $worst eq "" } {
      error "no $delay paths to $clock in $mode mode"
    }
    set line [format "%s %s %s: worst %.1f ps, total %.1f ps over %d ends" $mode $clock \
      [expr { $delay eq "max" ? "setup" : "hold" }] $worst $total [llength $ends]]
    puts $line
    puts $summary $line
    if { $delay eq "max" } {
      foreach end [lrange $ends 0 19] {
        puts $summary [format "  %8.1f  %s -> %s" [get_property $end slack] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
}
close $summary
report_checks -path_delay max -group_path_count 1 -format full -digits 1 > $reports/placed_paths_$mode.txt

if { $mode eq "func" } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    if { [$master getType] eq "BLOCK" } {
      set macros [expr { $macros + $area }]
    } elseif { ![string match TAPCELL* [$master getName]] } {
      set cells [expr { $cells + $area }]
      incr count
      if { [string match *_SL [$master getName]] } {
        incr slvt
      }
    }
  }
  set record [open $::env(FLOW_RESULTS)/outline.txt]
  set core_area [lindex [regexp -inline -line {^(?:l_)?core_um2 (\S+)} [read $record]] 1]
  close $record
  if { $core_area eq "" } {
    error "$::env(FLOW_RESULTS)/outline.txt gives no core area"
  }
  puts [format "placed cells %.1f um2, macros %.1f um2, utilization of the core %.2f%%, SLVT %.1f%% of %d cells" \
    $cells $macros [expr { 100.0 * ($cells + $macros) / $core_area }] [expr { 100.0 * $slvt / $count }] $count]

  # overflow of a trial global route, from its grid of gcells
  source $::env(FLOW_FASTROUTE)
  global_route -allow_congestion
  set grid [$block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set overflow 0.0
  set crowded 0
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[$block getTech] findLayer $name]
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
  puts [format "placed overflow %.0f tracks in %d gcells of %d" $overflow $crowded [expr { 6 * $columns * $rows }]]
}
