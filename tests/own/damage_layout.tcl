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
  default {
    error "unknown fault $::env(FAULT_KIND)"
  }
}
write_db $::env(FAULT_DESIGN)
