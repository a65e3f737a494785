foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DESIGN)
source $::env(ECO_RC)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set label "$::env(ECO_LABEL) $mode $corner"
set out $::env(ECO_REPORTS)/$::env(ECO_LABEL)_${mode}_$corner

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX)
write_spef $out.spef
read_spef $out.spef

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# worst and total slack
set summary [open $out.txt w]
foreach delay {max min} {
  set check [expr { $delay eq "max" ? "setup" : "hold" }]
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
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
    error "no $check paths in $mode mode"
  }
  set line [format "%s %s: worst %.1f ps, total %.1f ps, %d of %d ends fail" $label $check $worst $total \
    $failing [llength $ends]]
  puts $line
  puts $summary $line
  foreach end [lrange $ends 0 9] {
    puts $summary [format "  %8.1f  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $out.setup.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 > $out.hold.txt

# slack by path class
set pixel_memories [get_cells {u_dbk_* u_src_*}]
set macros [get_cells {u_dbk_* u_src_* u_err_*}]
set classes [list \
  "pixel memory read" [list -from $pixel_memories] \
  "window to lanes" [list -from [get_cells -quiet u_reader.*] -to [get_cells -quiet g_lane*]] \
  "direction search" [list -to [get_cells -quiet u_dir.*]] \
  "lane error and accumulation" [list -from [get_cells -quiet g_lane*] -to [get_cells -quiet {u_accum.* u_err_*}]] \
  "accumulation" [list -to [get_cells -quiet u_accum.*]] \
  "memory write" [list -to $macros] \
  "input ports" [list -from [all_inputs]] \
  "output ports" [list -to [all_outputs]]]
foreach {class arguments} $classes {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack]
    set slack [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
    set line [format "%s class %-28s %-5s %s" $label $class [expr { $delay eq "max" ? "setup" : "hold" }] $slack]
    puts $line
    puts $summary $line
  }
}

# wire capacitance and length
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set length 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    incr length [[$net getWire] getLength]
  }
}
set line [format "%s wire: %.0f um of signal wire" $label [expr { double($length) / $dbu }]]
puts $line
puts $summary $line
close $summary
