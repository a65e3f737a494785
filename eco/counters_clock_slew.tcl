foreach lib $::env(COUNTERS_LIBS) {
  read_liberty $lib
}
read_db $::env(COUNTERS_DESIGN)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl

# worst slew at the loads of every clock net, on placement estimates at SS
read_sdc $::env(COUNTERS_SDC)
source $::env(COUNTERS_RC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set file [open $::env(COUNTERS_OUT) w]
puts $file "net\tslew_ps"
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [string map {\\ {}} [$net getName]]]] {
    if { [get_property $pin direction] eq "input" } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  puts $file [format "%s\t%.1f" [$net getName] $worst]
  incr count
}
close $file
puts "clock slew: $count clock nets"
