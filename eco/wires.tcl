# The ties keep to M3 and below; a net with wire or vias above it cannot move for them.
set tie_top_level 3

# a net's wire as shapes {kind level layer-or-via x_min y_min x_max y_max}, a via's level being
# that of its upper layer
proc wire_shapes { net } {
  set shapes {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  $walk begin [$net getWire]
  while { [$walk next $shape] } {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        error "[$net getName]: a via of the block's own"
      }
      lappend shapes [list via [[$via getTopLayer] getRoutingLevel] $via {*}$box]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list rect [$layer getRoutingLevel] $layer {*}$box]
    }
  }
  return $shapes
}

proc above_ties { shapes } {
  foreach shape $shapes {
    if { [lindex $shape 1] > $::tie_top_level } {
      return 1
    }
  }
  return 0
}

# a net's wire given again as special wiring of the same shapes, which the router holds fixed
proc hold_as_special { net shapes } {
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind level object x_min y_min x_max y_max
    if { $kind eq "via" } {
      odb::dbSBox_create $special $object [expr { ($x_min + $x_max) / 2 }] [expr { ($y_min + $y_max) / 2 }] NONE
    } else {
      odb::dbSBox_create $special $object $x_min $y_min $x_max $y_max NONE
    }
  }
}
