foreach lib $::env(COUNTERS_LIBS) {
  read_liberty $lib
}
read_db $::env(COUNTERS_DESIGN)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
source $::env(COUNTERS_RC)
set mode $::env(COUNTERS_MODE)
set label "$::env(COUNTERS_LABEL) $mode"

# Placement estimates for every net, routed or not, so that the start and the change are
# judged alike before routing. Clock wires are taken on M5, as the tree was built.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(COUNTERS_SDC)
set_propagated_clock [all_clocks]

set summary [open $::env(COUNTERS_OUT) w]
proc say { line } {
  upvar #0 summary summary
  puts $line
  puts $summary $line
}

proc slack_line { title paths } {
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr failing
    }
  }
  if { $worst eq "" } {
    return [format "%s: no paths" $title]
  }
  return [format "%s: worst %.1f ps, total %.1f ps, %d of %d ends fail" $title $worst $total $failing [llength $paths]]
}

# every end, by clock
foreach clock {clk reg_clk} {
  foreach delay {max min} {
    set check [expr { $delay eq "max" ? "setup" : "hold" }]
    set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      error "no $check paths to $clock in $mode mode"
    }
    say [slack_line "$label $clock $check" $paths]
  }
}

# pins over their slew, capacitance and fan-out limits
set limits $::env(COUNTERS_OUT).limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set file [open $limits]
set violators [regexp -all -line {^\S+\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} [read $file]]
close $file
say "$label limits: $violators pins over their slew, capacitance or fan-out limit"

# paths into and through the new cells
if { [info exists ::env(COUNTERS_CELLS)] } {
  set new_pins {}
  set new_ends {}
  foreach name [dict keys [read_cells $::env(COUNTERS_CELLS)]] {
    set cell [get_cells -quiet [string map {\\ {}} $name]]
    if { [llength $cell] != 1 } {
      error "new cell $name not found for timing"
    }
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin direction] eq "output" } {
        lappend new_pins $pin
      } elseif { [get_property $pin lib_pin_name] in {D SI ENA} } {
        lappend new_ends $pin
      }
    }
  }
  foreach delay {max min} {
    set check [expr { $delay eq "max" ? "setup" : "hold" }]
    set into [find_timing_paths -path_delay $delay -to $new_ends -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack]
    say [slack_line "$label into new cells $check" $into]
    set through [find_timing_paths -path_delay $delay -through $new_pins -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    say [slack_line "$label through new cells $check" $through]
    foreach path [lrange [lsort -real -index 0 [lsort -unique [lmap path [concat $into $through] {
        list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] }]]] 0 9] {
      puts $summary [format "  %8.1f  %s -> %s" {*}$path]
    }
  }
  report_checks -path_delay max -through $new_pins -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $::env(COUNTERS_OUT).paths
}
close $summary
