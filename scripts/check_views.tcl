set views $::env(CHECK_VIEWS)
set top $::env(CHECK_TOP)
set corner $::env(CHECK_CORNER)
set dump [open $::env(CHECK_DUMP) w]

proc note { args } {
  puts $::dump [join $args]
}

# A view that does not read is noted and the session goes on, so that one bad view does not
# hide the findings on the others.
proc attempt { view script } {
  if { [catch { uplevel 1 $script } message] } {
    note error $view [string map {"\n" " "} $message]
    return 0
  }
  return 1
}

proc um { value } {
  return [format %.4f [expr { double($value) / [[ord::get_db_tech] getDbUnitsPerMicron] }]]
}

proc box_line { box } {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# kit abstracts
foreach lef $::env(CHECK_KIT_LEFS) {
  read_lef $lef
}
set db [ord::get_db]

# kit site and pixel memory width
if { $::env(CHECK_LEF_DUMP) } {
  foreach lib [$db getLibs] {
    foreach site [$lib getSites] {
      if { [$site getName] eq $::env(CHECK_SITE) } {
        note site [um [$site getWidth]] [um [$site getHeight]]
      }
    }
  }
  set memory [$db findMaster $::env(CHECK_MEMORY)]
  if { $memory ne "NULL" } {
    note memory [um [$memory getWidth]]
  }
}

# block abstract
if { [attempt lef { read_lef $views/$top.lef }] && $::env(CHECK_LEF_DUMP) } {
  set master [$db findMaster $top]
  if { $master eq "NULL" } {
    note error lef "no macro $top"
  } else {
    note size [um [$master getWidth]] [um [$master getHeight]]
    foreach mterm [$master getMTerms] {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] ne "NULL" } {
            note pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [box_line $box]
            incr shapes
          }
        }
      }
      if { $shapes == 0 } {
        note pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] none
      }
    }
    foreach box [$master getObstructions] {
      if { [$box getTechLayer] ne "NULL" } {
        note obstruction [[$box getTechLayer] getName] [box_line $box]
      }
    }
  }
}

# block timing view of the corner
foreach lib $::env(CHECK_KIT_LIBS) {
  read_liberty $lib
}
if { [attempt liberty { read_liberty $views/${top}_$corner.lib }] } {
  set cells [get_lib_cells -quiet ${top}_$corner/$top]
  if { [llength $cells] != 1 } {
    note error liberty "library ${top}_$corner has no cell $top"
  } else {
    foreach port [get_lib_pins -quiet ${top}_$corner/$top/*] {
      if { [$port is_bus] || [$port is_bundle] } {
        set members [$port member_iterator]
        while { [$members has_next] } {
          set member [$members next]
          note liberty [get_name $member] [get_property $member direction]
        }
        $members finish
      } else {
        note liberty [get_name $port] [get_property $port direction]
      }
    }
  }
}

# netlist against the kit and the block abstract
if { [attempt netlist { read_verilog $views/$top.v; link_design $top }] } {
  foreach port [get_ports *] {
    note port [get_name $port] [get_property $port direction]
  }
  set timed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $timed $name] } {
      set signals 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          incr signals
        }
      }
      dict set timed $name [expr { $signals == 0 || [llength [get_lib_cells -quiet */$name]] > 0 }]
    }
    if { ![dict get $timed $name] } {
      note untimed [$inst getName] $name
    }
  }

  # parasitics: a driver without them counts only where its net has a load
  if { [attempt spef { read_spef $views/${top}_$corner.spef }] } {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if { [regexp {^Found (\d+) partially} $name -> count] } {
        note partial $count
      }
      if { $name eq "" || [string match Found* $name] } {
        continue
      }
      set pin [get_pins -quiet $name]
      if { [llength $pin] != 1 } {
        note unannotated $name
        incr missing
        continue
      }
      set net [[lindex $pin 0] net]
      if { $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
           + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0 } {
        incr missing
        if { $missing <= 5 } {
          note unannotated $name
        }
      }
    }
    note parasitics $missing
  }

  # constraints of each mode
  foreach { mode sdc } $::env(CHECK_SDCS) {
    if { [attempt sdc_$mode { read_sdc $sdc }] } {
      foreach clock [all_clocks] {
        note clock $mode [get_name $clock] [get_property $clock period] [lmap source [get_property $clock sources] { get_name $source }]
      }
    }
  }
}

note end
close $dump
