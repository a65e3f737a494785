foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_CONNECTED_DEF)
source $::env(METAL_SCRIPTS)/wires.tcl
set block [ord::get_db_block]

# Every wired net is held as special wiring, which the router treats as fixed shapes, so
# that only the nets whose pins changed are routed. This session's database serves the new
# routes alone and is not kept.
set touched [split [string trim [read [open $::env(METAL_TOUCHED)]]] \n]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  if { [$net getName] in $touched } {
    error "[$net getName] was to be routed again but has wires"
  }
  hold_as_special $net [wire_shapes $net]
  incr held
}
set unrouted [lmap net [$block getNets] {
  expr { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 &&
    [$net getName] ni $touched ? [$net getName] : [continue] }
}]
if { [llength $unrouted] } {
  error "[llength $unrouted] nets other than the touched ones have no wires, such as [lrange $unrouted 0 4]"
}
puts "metal route: $held nets held, [llength $touched] nets to route"

# The touched nets keep to the layers that they used before, M2 to M4 at most.
set_routing_layers -signal M2-M7
source $::env(METAL_ROUTER_HOOKS)
keep_nets_to_layers $touched $::env(METAL_LAYERS)
global_route
detailed_route -output_drc $::env(METAL_DRC) -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1
source $::env(METAL_ROUTE_FINISH)
write_def $::env(METAL_ROUTED_DEF)
