foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_PLACED_DEF)
source $::env(SPARE_SCRIPTS)/wires.tcl
set block [ord::get_db_block]

# cluster outlines, widened by the margin
set margin [expr { round($::env(SPARE_MARGIN) * [$block getDbUnitsPerMicron]) }]
set outlines {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] } {
    continue
  }
  set box [$inst getBBox]
  set corners [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  if { [dict exists $outlines $cluster] } {
    lassign [dict get $outlines $cluster] x_min y_min x_max y_max
    set corners [list [expr { min($x_min, [lindex $corners 0]) }] [expr { min($y_min, [lindex $corners 1]) }] \
      [expr { max($x_max, [lindex $corners 2]) }] [expr { max($y_max, [lindex $corners 3]) }]]
  }
  dict set outlines $cluster $corners
}

proc near_cluster { left bottom right top } {
  upvar outlines outlines
  dict for {cluster corners} $outlines {
    lassign $corners x_min y_min x_max y_max
    if { $left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min } {
      return 1
    }
  }
  return 0
}

# The design's own wires are held as special wiring, which the router treats as fixed
# shapes. Only nets that lie near a cluster and keep to M1 to M3 stay free, held to M2 and M3,
# so that the router can move them out of the ties' way without touching the upper layers.
# This session's database serves the new routes alone and is not kept.
set held 0
set held_shapes 0
set free {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set shapes [wire_shapes $net]
  set extent [lrange [lindex $shapes 0] 3 end]
  foreach shape $shapes {
    lassign $shape kind level object x_min y_min x_max y_max
    set extent [list [expr { min([lindex $extent 0], $x_min) }] [expr { min([lindex $extent 1], $y_min) }] \
      [expr { max([lindex $extent 2], $x_max) }] [expr { max([lindex $extent 3], $y_max) }]]
  }
  if { ![above_ties $shapes] && [near_cluster {*}$extent] } {
    lappend free [$net getName]
    continue
  }
  hold_as_special $net $shapes
  incr held
  incr held_shapes [llength $shapes]
}
puts "spare route: $held nets held with $held_shapes shapes, [llength $free] nets on M1 to M3 near the clusters left free"
set file [open $::env(SPARE_FREE) w]
puts $file [join $free \n]
close $file

set spare_nets [lmap net [$block getNets] {
  expr { [string match spare_* [$net getName]] ? $net : [continue] }
}]
set unrouted [lmap net [$block getNets] {
  expr { ![$net isSpecial] && [$net getWire] eq "NULL" && ![string match spare_* [$net getName]] &&
    [llength [$net getITerms]] > 1 ? [$net getName] : [continue] }
}]
if { [llength $unrouted] } {
  error "[llength $unrouted] nets other than the ties have no wires, such as [lrange $unrouted 0 4]"
}
puts "spare route: [llength $spare_nets] tie nets to route"

# The router's layer range stays the design's, since pins of the held nets lie up to M4; the
# ties and the free nets are held to M2 and M3.
set_routing_layers -signal M2-M7
source $::env(SPARE_ROUTER_HOOKS)
keep_nets_to_layers [concat $free [lmap net $spare_nets { $net getName }]] M2-M3
global_route
detailed_route -output_drc $::env(SPARE_DRC) -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1
source $::env(SPARE_ROUTE_FINISH)
write_def $::env(SPARE_ROUTED_DEF)
