read_db $::env(FAULT_DESIGN)
set block [ord::get_db_block]

proc master_of { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "no cell $name"
  }
  return $master
}

switch $::env(FAULT_KIND) {
  slvt {
    # every RVT cell in SLVT
    set count 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if { [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL slvt] } {
        $inst swapMaster [master_of $slvt]
        incr count
      }
    }
    puts "fault: $count RVT cells made SLVT"
  }
  clock_slew {
    # the clock buffer with the most sinks made the smallest buffer
    set worst ""
    set most 0
    foreach inst [$block getInsts] {
      if { ![string match BUFx12* [[$inst getMaster] getName]] } {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > $most } {
        set most [llength [$net getITerms]]
        set worst $inst
      }
    }
    $worst swapMaster [master_of BUFx2_ASAP7_75t_L]
    puts "fault: clock buffer [$worst getName] with $most pins made BUFx2"
  }
  memory_turned {
    # the first memory turned over
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        set orient [expr { [$inst getOrient] eq "MX" ? "R0" : "MX" }]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setPlacementStatus $status
        puts "fault: memory [$inst getName] turned to $orient"
        break
      }
    }
  }
  pin_on_top {
    # the first deblocked or result port moved to the middle of the top edge
    set names {}
    foreach bterm [$block getBTerms] {
      if { [regexp {^(dbk|res)_} [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
    if { [llength $names] == 0 } {
      error "no dbk_* or res_* port"
    }
    set moved [$block findBTerm [lindex [lsort -dictionary $names] 0]]
    set die [$block getDieArea]
    set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
    set shapes 0
    foreach pin [$moved getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set width [expr { [$shape xMax] - [$shape xMin] }]
        set height [expr { [$shape yMax] - [$shape yMin] }]
        odb::dbBox_destroy $shape
        odb::dbBox_create $pin $layer [expr { $middle - $width / 2 }] [expr { [$die yMax] - $height }] \
          [expr { $middle - $width / 2 + $width }] [$die yMax]
        incr shapes
      }
    }
    if { $shapes == 0 } {
      error "port [$moved getName] has no pin shape"
    }
    puts "fault: port [$moved getName] moved to the top edge at x [expr { $middle / double([$block getDbUnitsPerMicron]) }] um"
  }
  default {
    error "unknown fault $::env(FAULT_KIND)"
  }
}
write_db $::env(FAULT_DESIGN)
