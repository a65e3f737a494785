read_db $::env(COUNTERS_START)
source $::env(COUNTERS_SCRIPTS)/common.tcl
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl
source $::env(ECO_FASTROUTE)
source $::env(COUNTERS_ROUTER_HOOKS)

# The earlier stages took the wires off every net whose pins changed. Each such net is
# connected again inside the incremental session, so that the global router sees it as
# edited and gives it guides. Nets with wires outside the list keep them.
set touched [read_names $::env(COUNTERS_TOUCHED)]
set listed {}
foreach name $touched {
  dict set listed $name 1
}
set strays [lmap net [$block getNets] {
  expr { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
    || [dict exists $listed [$net getName]] ? [continue] : [$net getName] }
}]
if { [llength $strays] } {
  error "[llength $strays] nets without wires are on no stage's list, such as [lrange $strays 0 4]"
}

global_route -start_incremental
set count 0
foreach name $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr count
}
puts "route: $count nets to route"
set began [clock seconds]
route_changed $::env(COUNTERS_DRC)
puts "route: detailed route and marker repair in [expr { [clock seconds] - $began }] s"

# every net with two pins or more has wires again, and nothing is open or marked
set unrouted [lmap net [$block getNets] {
  expr { [$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
    ? [continue] : [$net getName] }
}]
lassign [routing_faults $::env(COUNTERS_DRC_CHECK)] opens markers
puts "route: [llength $unrouted] nets without wires, $opens wiring faults, $markers router violations"
if { [llength $unrouted] || $opens || $markers } {
  error "routing left [llength $unrouted] nets without wires, $opens wiring faults and $markers violations"
}
write_db $::env(COUNTERS_OUT)
write_def $::env(COUNTERS_OUT_DEF)
