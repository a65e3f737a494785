read_db $::env(CHECK_DESIGN)
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_sdc $::env(CHECK_SDC)

# The figures are nominal, so the derates of the constraints are taken off.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
set block [ord::get_db_block]
set root [$block findNet [lindex $::env(CHECK_CLOCKS) 0]]
set spef $::env(CHECK_SPEF)
if { $root ne "NULL" && [$root getWire] ne "NULL" } {
  # One set of rules serves every corner, so the first session extracts for all. A short
  # elsewhere must not hide the clock figures, and the layout checks report it.
  if { ![file exists $spef] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES) -allow_connection_faults
    write_spef $spef
  }
  read_spef $spef
  set parasitics extracted
} else {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc output_pin { cell } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin direction] eq "output" } {
      return $pin
    }
  }
  return ""
}

proc number { value } {
  return [expr { [string is double -strict $value] && abs($value) < 1e9 }]
}

set limit $::env(CHECK_SLEW_LIMIT)
set failed 0
foreach clock $::env(CHECK_CLOCKS) {
  set port [get_ports $clock]
  if { [llength $port] != 1 } {
    puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) $clock: no such clock port"
    set failed 1
    continue
  }

  # every pin on the tree, from the port through buffers, inverters and clock gates
  set nets [get_nets -of_objects $port]
  set tree_pins {}
  set register_arrivals {}
  set macro_arrivals {}
  set buffers 0
  set gates 0
  set others {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -of_objects $net] {
      lappend tree_pins $pin
      if { [get_property $pin direction] ne "input" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set name [get_property $pin lib_pin_name]
      if { [regexp {^(BUF|INV|CKINV|HB)} $master] || ([string match ICG* $master] && $name eq "CLK") } {
        incr [expr { [string match ICG* $master] ? "gates" : "buffers" }]
        set output [output_pin $cell]
        if { $output ne "" && [llength [get_nets -quiet -of_objects $output]] == 1 } {
          lappend nets [get_nets -of_objects $output]
        }
      } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master] && $name eq "CLK" } {
        lappend register_arrivals [get_property $pin arrival_max_rise]
      } elseif { [string match fakeram* $master] && $name eq "clk" } {
        lappend macro_arrivals [get_property $pin arrival_max_rise]
      } else {
        lappend others [get_full_name $pin]
      }
    }
  }

  if { [llength $others] > 0 } {
    puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) $clock: [llength $others] loads that are neither tree cells nor clock pins, as [lrange $others 0 4]"
    set failed 1
  }
  if { $buffers == 0 || [llength $register_arrivals] == 0 } {
    puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) $clock: no clock tree ($buffers buffers, $gates clock gates, [llength $register_arrivals] registers)"
    set failed 1
    continue
  }

  # insertion delay at the register clock pins
  set unclocked [llength [lmap arrival $register_arrivals { expr { [number $arrival] ? [continue] : 1 } }]]
  set register_arrivals [lmap arrival $register_arrivals { expr { [number $arrival] ? $arrival : [continue] } }]
  if { $unclocked > 0 } {
    puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) $clock: $unclocked register clock pins without a clock arrival"
    set failed 1
    continue
  }
  set sorted [lsort -real $register_arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set mean [expr { [tcl::mathop::+ {*}$sorted] / [llength $sorted] }]
  set macros "-"
  if { [llength $macro_arrivals] > 0 } {
    set sorted [lsort -real $macro_arrivals]
    set macros [format "%.1f-%.1f" [lindex $sorted 0] [lindex $sorted end]]
  }

  # slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if { ![number $slew] } {
      puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) $clock: no slew at [get_full_name $pin]"
      set failed 1
      continue
    }
    if { $slew > $limit } {
      incr over
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if { $over > 0 } {
    set failed 1
    puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) $clock: $over clock pins over the slew limit of $limit ps"
  }

  puts [format "row %-6s %-6s %-8s %9d %7.1f %7.1f %7.1f %6.1f %-13s %6d %6.1f %5d  %s" $::env(CHECK_MODE) \
    $::env(CHECK_CORNER) $clock [llength $register_arrivals] $first $mean $last [expr { $last - $first }] \
    $macros [llength $tree_pins] $worst $over $worst_pin]
}

# Registers joined to a leaf late, by a metal change or beside a leaf on a buffer of their own,
# arrive with the leaf's other registers, within the margin.
if { [info exists ::env(CHECK_WATCH)] } {
  foreach name $::env(CHECK_WATCH) {
    set pin [get_pins -quiet $name/CLK]
    if { [llength $pin] != 1 } {
      puts "$::env(CHECK_MODE) $::env(CHECK_CORNER): no clock pin on $name"
      set failed 1
      continue
    }
    set own [get_property $pin arrival_max_rise]
    set net [get_nets -of_objects $pin]

    # a register alone on a buffer of its own is held to the registers of the net that feeds it
    for { set level 0 } { $level < 2 } { incr level } {
      set neighbours {}
      set driver {}
      foreach other [get_pins -of_objects $net] {
        set master [get_property [get_cells -of_objects $other] ref_name]
        if { $other ne $pin && [get_property $other direction] eq "input" && [regexp {^(SDF|DFF)} $master] } {
          lappend neighbours [get_property $other arrival_max_rise]
        }
        if { [get_property $other direction] eq "output" && [regexp {^BUF} $master] } {
          set driver [get_cells -of_objects $other]
        }
      }
      if { [llength $neighbours] > 0 || $driver eq "" } {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    }
    if { ![number $own] || [llength $neighbours] == 0 } {
      puts "$::env(CHECK_MODE) $::env(CHECK_CORNER): no arrival at $name or at registers beside it"
      set failed 1
      continue
    }
    set sorted [lsort -real $neighbours]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set margin $::env(CHECK_WATCH_MARGIN)
    set verdict [expr { $own >= $low - $margin && $own <= $high + $margin ? "within" : "outside" }]
    puts [format "watch %-6s %-6s %s %.1f ps, %d registers on %s %.1f to %.1f ps, slew %.1f ps, %s" \
      $::env(CHECK_MODE) $::env(CHECK_CORNER) $name $own [llength $neighbours] \
      [get_full_name $net] $low $high [get_property $pin slew_max] $verdict]
    if { $verdict eq "outside" } {
      set failed 1
    }
  }
}

puts "parasitics: $parasitics"
exit $failed
