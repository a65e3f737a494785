set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { [$die xMax] / $dbu }]
set die_height [expr { [$die yMax] / $dbu }]
set core_left [expr { [$core xMin] / $dbu }]
set core_right [expr { [$core xMax] / $dbu }]
set margin $::env(OUTLINE_MARGIN)

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# evenly spaced along the bottom or right edge, from low to high coordinate
proc spread_pins { names side from to } {
  set count [llength $names]
  if { $count == 0 } {
    error "no ports for the $side edge between $from and $to um"
  }
  set step [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0.0 }]
  set layer [expr { $side eq "right" ? $::env(SIDE_PIN_LAYER) : $::env(BOTTOM_PIN_LAYER) }]
  set block [ord::get_db_block]
  set die_width [expr { [[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron]) }]
  set i 0
  foreach name $names {
    set position [expr { $from + $i * $step }]
    switch $side {
      right { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# memory columns from the core's left edge, as compact/macros.tcl places them
set pixel_width [expr { [[[ord::get_db] findMaster fakeram_256x128] getWidth] / $dbu }]
set error_master [[ord::get_db] findMaster fakeram_256x64]
set error_width [expr { [$error_master getWidth] / $dbu }]
set error_height [expr { [$error_master getHeight] / $dbu }]
set channel $::env(MEMORY_CHANNEL)
set source_right [expr { $core_left + 2 * $pixel_width + $channel }]
set columns_right [expr { $core_left + 5 * $pixel_width + 2 * $channel }]

# Pixel streams on the bottom edge under their memory columns: the source stream under
# source banks 0 and 1, the deblocked stream under deblocked banks 0 to 2.
spread_pins [ports_matching src_*] bottom [expr { $core_left + 2.0 }] [expr { $source_right - 1.0 }]
spread_pins [ports_matching dbk_*] bottom [expr { $source_right + 1.0 }] [expr { $columns_right - 1.0 }]

# clocks and resets under the middle of the logic
set logic_middle [expr { ($columns_right + $core_right) / 2.0 }]
spread_pins {rst_n clk reg_clk reg_rst_n} bottom [expr { $logic_middle - 6.0 }] [expr { $logic_middle + 6.0 }]

# Right edge from the bottom: scan, the register interface, then the result stream just
# below the error memories, which stand in the upper right corner.
set scan_names [list scan_en]
foreach index [lsort -integer [lmap name [ports_matching scan_in*] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  lappend scan_names "scan_in\[$index\]" "scan_out\[$index\]"
}
set axil_names [ports_matching axil_*]
set result_names [ports_matching res_*]
set low [expr { $margin + 2.0 }]
set high [expr { $die_height - $margin - 2 * $error_height - $::env(MEMORY_SET_GAP) - 4.0 }]
set pitch [expr { ($high - $low) / ([llength $scan_names] + [llength $axil_names] + [llength $result_names] + 1) }]
set scan_top [expr { $low + ([llength $scan_names] - 1) * $pitch }]
set axil_bottom [expr { $scan_top + 2 * $pitch }]
set axil_top [expr { $axil_bottom + ([llength $axil_names] - 1) * $pitch }]
set result_bottom [expr { $axil_top + 2 * $pitch }]
spread_pins $scan_names right $low $scan_top
spread_pins $axil_names right $axil_bottom $axil_top
spread_pins $result_names right $result_bottom $high

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place on the outline"
  }
}
