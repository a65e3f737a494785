foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_DESIGN)
source $::env(CLASS_RC)
set mode $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
set label "$::env(CLASS_LABEL) $mode $corner"
set out $::env(CLASS_REPORTS)/$::env(CLASS_LABEL)_${mode}_$corner

# parasitics of the stage
switch $::env(CLASS_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLASS_RCX)
    write_spef $out.spef
    read_spef $out.spef
  }
  default {
    error "unknown parasitics $::env(CLASS_PARASITICS)"
  }
}

set ::clock_tree_built $::env(CLASS_TREE_BUILT)
read_sdc $::env(CLASS_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# path classes of the specification, each an argument list for find_timing_paths
set pixel_memories [get_cells {u_dbk_* u_src_*}]
set error_memories [get_cells u_err_*]
set lanes [get_cells -quiet g_lane*]
proc unit { pattern } {
  return [get_cells -quiet $pattern]
}
proc ports { direction patterns } {
  return [get_ports -quiet -filter "direction == $direction" $patterns]
}
set classes [list \
  "deblocked input" [list -from [ports input {dbk_*}]] \
  "source input" [list -from [ports input {src_*}]] \
  "result ready input" [list -from [ports input {res_*}]] \
  "register inputs" [list -from [ports input {axil_* reg_rst_n}]] \
  "core reset and scan inputs" [list -from [ports input {rst_n scan_*}]] \
  "stream ready outputs" [list -to [ports output {dbk_* src_*}]] \
  "result outputs" [list -to [ports output {res_*}]] \
  "register outputs" [list -to [ports output {axil_*}]] \
  "scan outputs" [list -to [ports output {scan_*}]] \
  "pixel memory read" [list -from $pixel_memories] \
  "pixel memory write" [list -to $pixel_memories] \
  "error memory read" [list -from $error_memories] \
  "error memory write" [list -to $error_memories] \
  "window registers" [list -to [unit u_reader.*]] \
  "window to lanes" [list -from [unit u_reader.*] -to $lanes] \
  "inside the lanes" [list -from $lanes -to $lanes] \
  "lanes to accumulation" [list -from $lanes -to [unit u_accum.*]] \
  "accumulation" [list -to [unit u_accum.*]] \
  "direction search" [list -to [unit u_dir.*]] \
  "candidate scheduler" [list -to [unit u_sched.*]] \
  "pixel writer" [list -to [unit u_writer.*]] \
  "result stream" [list -to [unit u_result.*]] \
  "register file" [list -to [unit u_regs.*]] \
  "core to register clock" [list -from [get_clocks clk] -to [get_clocks reg_clk]] \
  "register to core clock" [list -from [get_clocks reg_clk] -to [get_clocks clk]] \
  "clock gate enables" [list -to [unit u_gate_*]]]

# the counters database's own classes
set counters [unit {u_counters.stall_count* u_counters.dbk_wait* u_counters.src_wait* u_counters.since_last*
  u_counters.interval* u_counters.clear_seen* u_counters.u_gate_*}]
if { [llength $counters] > 0 } {
  lappend classes "counter events" [list -to $counters] "counter reads" [list -to [unit u_counters.read_data*]]
}

set summary [open $out.txt w]
foreach delay $::env(CLASS_DELAYS) {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set ends [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    error "no $check paths in $mode mode"
  }
  set failing 0
  set total 0.0
  foreach end $ends {
    set slack [get_property $end slack]
    if { $slack < 0 } {
      incr failing
      set total [expr { $total + $slack }]
    }
  }
  set line [format "%s %s all: worst %.1f ps, %d of %d ends fail, total %.1f ps" $label $check \
    [get_property [lindex $ends 0] slack] $failing [llength $ends] $total]
  puts $line
  puts $summary $line
  set worst_ends {}
  foreach end [lrange $ends 0 29] {
    lappend worst_ends [format "  %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  foreach {class arguments} $classes {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 200000 -endpoint_path_count 1 \
      -sort_by_slack]
    if { [llength $paths] == 0 } {
      set line [format "%s %s class %-28s none" $label $check $class]
    } else {
      set failing 0
      foreach path $paths {
        if { [get_property $path slack] < 0 } {
          incr failing
        }
      }
      set line [format "%s %s class %-28s worst %7.1f ps, %6d of %6d ends fail" $label $check $class \
        [get_property [lindex $paths 0] slack] $failing [llength $paths]]
    }
    puts $line
    puts $summary $line
  }
  puts $summary [join $worst_ends \n]
}
close $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out.hold.txt
