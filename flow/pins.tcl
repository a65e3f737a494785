source $::env(FLOW_SCRIPTS)/common.tcl

set block [ord::get_db_block]
set margin $::env(OUTLINE_MARGIN)
lassign [notch_box] notch_x notch_y die_width die_height

proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# evenly spaced along one edge, from low to high coordinate
proc spread_pins { names side from to } {
  lassign [notch_box] notch_x notch_y die_width die_height
  set count [llength $names]
  if { $count == 0 } {
    error "no ports for the $side edge between $from and $to um"
  }
  set step [expr { $count > 1 ? ($to - $from) / ($count - 1) : 0.0 }]
  set layer [expr { $side eq "left" || $side eq "right" ? $::env(SIDE_PIN_LAYER) : $::env(BOTTOM_PIN_LAYER) }]
  set i 0
  foreach name $names {
    set position [expr { $from + $i * $step }]
    switch $side {
      left { set location [list 0 $position] }
      right { set location [list $die_width $position] }
      bottom { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr i
  }
}

# pixel streams on the left edge
set middle [expr { $die_height / 2.0 }]
spread_pins [ports_matching src_*] left [expr { $margin + 2.0 }] [expr { $middle - 1.0 }]
spread_pins [ports_matching dbk_*] left [expr { $middle + 1.0 }] [expr { $die_height - $margin - 2.0 }]

# results and register interface on the bottom arm
set arm_width [expr { $die_width - $notch_x }]
spread_pins [ports_matching res_*] bottom \
  [expr { $notch_x + 0.40 * $arm_width }] [expr { $notch_x + 0.62 * $arm_width }]
spread_pins [ports_matching axil_*] bottom \
  [expr { $notch_x + 0.66 * $arm_width }] [expr { $die_width - $margin - 2.0 }]

# clocks and resets under the lanes, right of the memory columns
set memory_width [expr { [[[ord::get_db] findMaster fakeram_256x128] getWidth] / double([$block getDbUnitsPerMicron]) }]
set lanes_left [expr { $margin + 5 * $memory_width + 2 * $::env(MEMORY_CHANNEL) }]
set lanes_middle [expr { ($lanes_left + $notch_x - $margin) / 2.0 }]
spread_pins {rst_n clk reg_clk reg_rst_n} bottom [expr { $lanes_middle - 6.0 }] [expr { $lanes_middle + 6.0 }]

# scan on the right edge of the bottom arm
set scan_names [list scan_en]
foreach index [lsort -integer [lmap name [ports_matching scan_in*] { regsub {.*\[(\d+)\]} $name {\1} }]] {
  lappend scan_names "scan_in\[$index\]" "scan_out\[$index\]"
}
spread_pins $scan_names right [expr { $margin + 2.0 }] [expr { $notch_y - $margin - 2.0 }]

foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place on the outline"
  }
}
