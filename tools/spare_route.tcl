# The spare-cell ECO's steps that use the router's own commands.

# nets kept to a range of routing layers by the global and detailed router
proc keep_nets_to_layers { nets layers } {
  set_net_routing -layers $layers [get_nets $nets]
}

# opens found by metal alone, and the markers of the design rule check of the routed design
proc routing_faults { drc_report } {
  set opens [check_wiring]
  detailed_route -check_only -output_drc $drc_report
  set file [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  return [list $opens $markers]
}
