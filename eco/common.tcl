set block [ord::get_db_block]

proc signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  return $nets
}

proc is_physical { master } {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# master, place and nets of every cell, to find what an edit changed
proc snapshot { } {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_physical [$inst getMaster]] } {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [signal_nets $inst]]
  }
  return $state
}

# the kit update's banned cells, with the next drive of the same function where there is one
proc read_banned { path } {
  set banned {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [string match "#*" $line] || $line eq "" } {
      continue
    }
    lassign [split $line \t] name vt family function replacement
    dict set banned $name [list $vt $family $replacement]
  }
  close $file
  if { [dict size $banned] == 0 } {
    error "no banned cells in $path"
  }
  return $banned
}

proc ban_cells { banned } {
  foreach name [dict keys $banned] {
    set_dont_use [get_lib_cells $name]
  }
}

proc fill_masters { } {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# Cells that the edit left as they were stay locked while the new and resized ones are
# legalized, so that only these move.
proc legalize { before } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    if { [is_physical [$inst getMaster]] ||
         ([dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]) } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nets with a pin that was added, removed, moved or given another shape lose their wires,
# so that the router connects them again. Nets of a resized cell whose pins keep their shapes
# and whose place is the same keep their wires.
proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}

proc touched_nets { before } {
  set block [ord::get_db_block]
  set touched {}
  set after {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [is_physical [$inst getMaster]] } {
      continue
    }
    dict set after $name 1
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] } {
      foreach net [signal_nets $inst] {
        dict set touched $net 1
      }
      continue
    }
    lassign [dict get $before $name] old_master location orient nets
    set same_place [expr { $location eq [$inst getLocation] && $orient eq [$inst getOrient] }]
    if { $same_place && $old_master eq $master && $nets eq [signal_nets $inst] } {
      continue
    }
    if { $same_place && $nets eq [signal_nets $inst] &&
         [pin_shapes [[ord::get_db] findMaster $old_master]] eq [pin_shapes [$inst getMaster]] } {
      continue
    }
    foreach net [concat $nets [signal_nets $inst]] {
      dict set touched $net 1
    }
  }
  dict for {name state} $before {
    if { ![dict exists $after $name] } {
      foreach net [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  return [dict keys $touched]
}

proc unroute { names } {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc route_changed { drc_report } {
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  source $::env(ECO_ROUTE_FINISH)
}

proc count_banned { banned } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $banned [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
