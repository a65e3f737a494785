read_db $::env(SPARE_START)
source $::env(SPARE_SCRIPTS)/common.tcl
source $::env(SPARE_SCRIPTS)/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr { round($::env(SPARE_STEP) * $dbu) }]
set pitch [expr { round($::env(SPARE_PITCH) * $dbu) }]

# cluster mix
set mix {}
set file [open $::env(SPARE_MIX)]
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [split $line \t] role master high low
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    error "spare master $master not found"
  }
  dict set mix $role [list $cell [expr { $high eq "-" ? {} : [split $high ,] }] \
    [expr { $low eq "-" ? {} : [split $low ,] }]]
}
close $file

# each spare master's own shapes on M1 and M2, pins and obstructions, as placed upright
set own_shapes {}
foreach master [lsort -unique [lmap {role cell} $mix { lindex $cell 0 }]] {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lappend boxes {*}[$master getObstructions]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 2 } {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set own_shapes [$master getName] $shapes
}

set widths [lmap {role cell} $mix { list $role [[lindex $cell 0] getWidth] }]
set roles [lmap entry [lsort -integer -decreasing -index 1 $widths] { lindex $entry 0 }]
puts "spare: [dict size $mix] cells a cluster"

# Free space is the fill: each row's runs of abutting fill cells, kept as {x_min x_max} in
# the order of the row.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  } elseif { ![is_physical $master] && ![$master isBlock] } {
    lappend logic [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
      [$inst getName]]
  }
}
set free {}
dict for {y cells} $fill {
  set runs {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x_min x_max
    if { [llength $runs] && [lindex $runs end 1] == $x_min } {
      lset runs end 1 $x_max
    } else {
      lappend runs [list $x_min $x_max]
    }
  }
  dict set free $y $runs
}
puts "spare: [llength $logic] standard cells, [tcl::mathop::+ 0 {*}[lmap {y runs} $free { llength $runs }]] runs of fill"

# Wires on M1 and M2 of nets that also use M4 and up stay where they are, so a spare cell
# under them could lose its way into a pin. Their shapes are kept by row, and a place costs
# more the more of them it lies under.
set blocked {}
set held_shapes {}
set bucket_width [expr { 4 * [[[lindex [$block getRows] 0] getSite] getWidth] }]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set shapes [wire_shapes $net]
  if { ![above_ties $shapes] } {
    continue
  }
  foreach shape $shapes {
    lassign $shape kind level object x_min y_min x_max y_max
    if { $level > 2 } {
      continue
    }
    set box [list $x_min $y_min $x_max $y_max]
    set row [expr { ($y_min / $site_height) * $site_height }]
    for { set y $row } { $y < $y_max } { incr y $site_height } {
      for { set bucket [expr { $x_min / $bucket_width }] } { $bucket * $bucket_width < $x_max } { incr bucket } {
        dict incr blocked "$y $bucket"
      }
      dict lappend held_shapes $y $box
    }
  }
}
puts "spare: [dict size $blocked] places a few sites wide under wires on M1 and M2 of nets that use M4 and up"

# shapes of held nets over a span of a row
proc under_wires { y x_min x_max } {
  upvar blocked blocked bucket_width bucket_width
  set count 0
  for { set bucket [expr { $x_min / $bucket_width }] } { $bucket * $bucket_width < $x_max } { incr bucket } {
    if { [dict exists $blocked "$y $bucket"] } {
      incr count [dict get $blocked "$y $bucket"]
    }
  }
  return $count
}

# whether a master's own M1 and M2 shapes at a place keep clear of the held wires
proc clear_of_wires { master x y } {
  upvar own_shapes own_shapes held_shapes held_shapes rows rows
  if { ![dict exists $held_shapes $y] } {
    return 1
  }
  set clearance $::env(SPARE_CLEARANCE)
  set height [$master getHeight]
  set flipped [expr { [lindex [dict get $rows $y] 2] eq "MX" }]
  foreach box [dict get $own_shapes [$master getName]] {
    lassign $box x_min y_min x_max y_max
    if { $flipped } {
      lassign [list [expr { $height - $y_max }] [expr { $height - $y_min }]] y_min y_max
    }
    set x_min [expr { $x + $x_min - $clearance }]
    set x_max [expr { $x + $x_max + $clearance }]
    set y_min [expr { $y + $y_min - $clearance }]
    set y_max [expr { $y + $y_max + $clearance }]
    foreach wire [dict get $held_shapes $y] {
      lassign $wire left bottom right top
      if { $left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min } {
        return 0
      }
    }
  }
  return 1
}

# Best free place for a master near a point, as {x y cost}: the cost is the distance and a
# penalty for each held wire over the place, and no own shape may touch one. Every site of a
# run within the window is tried.
proc find_place { master target_x target_y window } {
  upvar free free rows rows blocked blocked bucket_width bucket_width dbu dbu own_shapes own_shapes \
    held_shapes held_shapes
  set penalty $::env(SPARE_WIRE_PENALTY)
  set width [$master getWidth]
  set candidates {}
  dict for {y runs} $free {
    if { abs($y - $target_y) > $window } {
      continue
    }
    set site [lindex [dict get $rows $y] 3]
    foreach run $runs {
      lassign $run x_min x_max
      if { $x_max - $x_min < $width || $x_min > $target_x + $window || $x_max < $target_x - $window } {
        continue
      }
      set first [expr { max($x_min, $target_x - $window) }]
      set first [expr { $x_min + (($first - $x_min + $site - 1) / $site) * $site }]
      set last [expr { min($x_max - $width, $target_x + $window) }]
      for { set x $first } { $x <= $last } { incr x $site } {
        set distance [expr { abs($x + $width / 2 - $target_x) + abs($y - $target_y) }]
        lappend candidates [list $x $y [expr { $distance + $penalty * $dbu * [under_wires $y $x [expr { $x + $width }]] }]]
      }
    }
  }
  foreach candidate [lsort -integer -index 2 $candidates] {
    if { [clear_of_wires $master {*}[lrange $candidate 0 1]] } {
      return $candidate
    }
  }
  return {}
}

proc take_place { x y width } {
  upvar free free
  set runs {}
  foreach run [dict get $free $y] {
    lassign $run x_min x_max
    if { $x >= $x_min && $x + $width <= $x_max } {
      if { $x > $x_min } {
        lappend runs [list $x_min $x]
      }
      if { $x + $width < $x_max } {
        lappend runs [list [expr { $x + $width }] $x_max]
      }
    } else {
      lappend runs $run
    }
  }
  dict set free $y $runs
}

# A cluster's cells go, widest first, to the free sites nearest its target; the window
# widens until every cell has found a place.
proc place_cluster { target_x target_y } {
  upvar free free rows rows mix mix roles roles dbu dbu blocked blocked bucket_width bucket_width \
    own_shapes own_shapes held_shapes held_shapes
  set places {}
  set window [expr { 4 * $dbu }]
  foreach role $roles {
    set master [lindex [dict get $mix $role] 0]
    set width [$master getWidth]
    set place ""
    while { $place eq "" } {
      set place [find_place $master $target_x $target_y $window]
      if { $place eq "" } {
        set window [expr { $window * 2 }]
        if { $window > 100 * $dbu } {
          error "no free sites for $role near ($target_x $target_y)"
        }
      }
    }
    lassign $place x y
    take_place $x $y $width
    dict set places $role [list $x $y]
  }
  return $places
}

proc cluster_centre { places } {
  upvar mix mix site_height site_height
  set boxes {}
  dict for {role place} $places {
    lassign $place x y
    lappend boxes [list $x $y [expr { $x + [[lindex [dict get $mix $role] 0] getWidth] }] [expr { $y + $site_height }]]
  }
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  return [list [expr { ($x_min + $x_max) / 2 }] [expr { ($y_min + $y_max) / 2 }]]
}

# Targets lie on a lattice turned by 45 degrees, whose points are 2 * step apart along each
# diagonal, so that every place is within step, Manhattan, of one. A point gets a cluster only
# where standard cells lie nearest to it. Step stays under the pitch to leave room for the
# cluster to settle in the free sites near its point.
set targets {}
foreach cell $logic {
  lassign $cell x y
  set u [expr { round(double($x + $y) / (2 * $step)) }]
  set v [expr { round(double($x - $y) / (2 * $step)) }]
  dict set targets [list $u $v] 1
}
set clusters {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $targets]]] {
  lassign $key u v
  set target_x [expr { ($u + $v) * $step }]
  set target_y [expr { ($u - $v) * $step }]
  set places [place_cluster $target_x $target_y]
  lappend clusters [list $places [cluster_centre $places]]
}
puts "spare: [llength $clusters] clusters on the lattice of [format %.1f [expr { double($step) / $dbu }]] um"

# Cells that settling left beyond the pitch get a cluster of their own, at the farthest first.
proc nearest { x y } {
  upvar clusters clusters
  set best ""
  foreach cluster $clusters {
    lassign [lindex $cluster 1] centre_x centre_y
    set distance [expr { abs($x - $centre_x) + abs($y - $centre_y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}
set uncovered [lmap cell $logic {
  lassign $cell x y
  expr { [nearest $x $y] > $pitch ? $cell : [continue] }
}]
while { [llength $uncovered] } {
  set worst ""
  foreach cell $uncovered {
    lassign $cell x y name
    set distance [nearest $x $y]
    if { $worst eq "" || $distance > [lindex $worst 2] } {
      set worst [list $x $y $distance $name]
    }
  }
  lassign $worst x y distance name
  puts [format "spare: %s lies %.2f um from a cluster, one more there" $name [expr { double($distance) / $dbu }]]
  set places [place_cluster $x $y]
  lappend clusters [list $places [cluster_centre $places]]
  set uncovered [lmap cell $uncovered {
    lassign $cell x y
    expr { [nearest $x $y] > $pitch ? $cell : [continue] }
  }]
}

# Clusters are numbered by place, bottom row first.
set clusters [lsort -integer -index {1 1} [lsort -integer -index {1 0} $clusters]]

# Fill under the clusters gives way, then the spare cells and their ties are placed and tied.
set taken {}
foreach cluster $clusters {
  dict for {role place} [lindex $cluster 0] {
    lassign $place x y
    dict lappend taken $y [list $x [expr { $x + [[lindex [dict get $mix $role] 0] getWidth] }]]
  }
}
set removed 0
dict for {y cells} $fill {
  if { ![dict exists $taken $y] } {
    continue
  }
  foreach cell $cells {
    lassign $cell x_min x_max name
    foreach span [dict get $taken $y] {
      lassign $span from to
      if { $from < $x_max && $to > $x_min } {
        odb::dbInst_destroy [$block findInst $name]
        incr removed
        break
      }
    }
  }
}

set places_file [open $::env(SPARE_PLACES) w]
puts $places_file "# generated by eco/spare.tcl: spare clusters, centres in um"
puts $places_file "cluster\tx\ty"
set index 0
foreach cluster $clusters {
  incr index
  lassign $cluster places centre
  set nets {}
  foreach level {hi lo} {
    set net [odb::dbNet_create $block spare_${index}_$level]
    $net setSigType SIGNAL
    dict set nets $level $net
  }
  dict for {role place} $places {
    lassign $place x y
    lassign [dict get $mix $role] master high low
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    $inst setOrient [lindex [dict get $rows $y] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach pin $high {
      [$inst findITerm $pin] connect [dict get $nets hi]
    }
    foreach pin $low {
      [$inst findITerm $pin] connect [dict get $nets lo]
    }
    if { $role eq "tiehi" } {
      [$inst findITerm H] connect [dict get $nets hi]
    } elseif { $role eq "tielo" } {
      [$inst findITerm L] connect [dict get $nets lo]
    }
  }
  puts $places_file [format "%d\t%.3f\t%.3f" $index {*}[lmap value $centre { expr { double($value) / $dbu } }]]
}
close $places_file
global_connect
check_placement
set spare_count [expr { $index * [dict size $mix] }]
puts "spare: $index clusters, $spare_count cells placed, $removed fill cells gave way"

write_db $::env(SPARE_OUT)
write_def $::env(SPARE_OUT_DEF)

# The layers' resistance and capacitance that the flow stored in the database, which the
# database's own extraction reads, go with the DEF to the stages that read it.
set file [open $::env(SPARE_LAYER_RC) w]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ni {ROUTING CUT} } {
    continue
  }
  puts $file [format "set layer \[\[ord::get_db_tech\] findLayer %s\]" [$layer getName]]
  puts $file "\$layer setResistance [$layer getResistance]"
  if { [$layer getType] eq "ROUTING" } {
    puts $file "\$layer setCapacitance [$layer getCapacitance]"
    puts $file "\$layer setEdgeCapacitance [$layer getEdgeCapacitance]"
  }
}
close $file
