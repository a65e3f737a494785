set dump [open $::env(CHECK_DUMP) w]

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# A view must stand alone, so it may not source another file. The reference constraints
# source the sign-off procedure for the mean clock arrival, as sign-off reads them.
if { $::env(CHECK_ROLE) eq "view" } {
  rename source ::blocked_source
  proc source { args } {
    error "the view sources [lindex $args end]"
  }
} else {
  set ::clock_tree_built 1
}

# the ports that each delay or case command names
foreach command {set_input_delay set_output_delay set_case_analysis} {
  rename ::$command ::checked_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    foreach port [lindex $args end] {
      if { [catch { get_full_name $port } name] } {
        set name $port
      }
      dict set ::named COMMAND $name 1
    }
    ::checked_COMMAND {*}$args
  }]
}
set ::named {set_input_delay {} set_output_delay {} set_case_analysis {}}

if { [catch { read_sdc $::env(CHECK_SDC) } message] } {
  puts $dump "error [string map {"\n" " "} $message]"
  puts $dump "end"
  close $dump
  exit 0
}

# worst setup and hold slack through each port, with whether it has its delay and whether it
# can carry a path (connected, and not held by case analysis)
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
  set delayed [dict exists $::named $command $name]
  set connected 0
  foreach net [get_nets -quiet $name] {
    if { [llength [get_pins -quiet -of_objects $net]] } {
      set connected 1
    }
  }
  if { [dict exists $::named set_case_analysis $name] } {
    set connected 0
  }
  puts $dump "slack $name [get_property $port slack_max] [get_property $port slack_min] $delayed $connected"
}
puts $dump "end"
close $dump
