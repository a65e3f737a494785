set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by master and wrapper name
set ::memories [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^fakeram_256x(128|64)$} $master] } {
    continue
  }
  if { ![regexp {^(u_(dbk|src)_[ab][0-2]|u_err_[01])[./]u_mem$} [$inst getName] -> wrapper] } {
    error "memory [$inst getName] ($master) has no place in the floorplan"
  }
  dict set ::memories $wrapper $inst
}

proc memory { wrapper } {
  if { ![dict exists $::memories $wrapper] } {
    error "memory $wrapper/u_mem not found"
  }
  return [dict get $::memories $wrapper]
}

proc place_memory { wrapper x y orient } {
  set inst [memory $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set pixel_master [[memory u_dbk_a0] getMaster]
set width [expr { double([$pixel_master getWidth]) / $dbu }]
set height [expr { double([$pixel_master getHeight]) / $dbu }]
set channel $::env(MEMORY_CHANNEL)
set gap $::env(MEMORY_SET_GAP)

# Memory stacks stand as high as the core allows, on a 2.16 um step from the core's bottom
# edge (whole rows and the 48 nm grid), so that the pixel streams from the bottom edge have a
# band of rows and horizontal tracks under the columns.
proc stack_bottom { stack_height } {
  upvar core_bottom core_bottom core_top core_top
  set step 2.16
  return [expr { $core_bottom + floor(($core_top - $core_bottom - $stack_height) / $step) * $step }]
}

# Five two-high columns from the left edge, set b below set a of the same bank, one row apart.
# R0 has the pins on the left edge, MY on the right: C1 and C2 face channel 1, C3 and C4
# channel 2, C5 the window and lanes.
set columns {
  {src 0 MY}
  {src 1 R0}
  {dbk 0 MY}
  {dbk 1 R0}
  {dbk 2 MY}
}
set column_bottom [stack_bottom [expr { 2 * $height + $gap }]]
set x $core_left
set column 0
foreach spec $columns {
  lassign $spec stream bank orient
  place_memory u_${stream}_b$bank $x $column_bottom $orient
  place_memory u_${stream}_a$bank $x [expr { $column_bottom + $height + $gap }] $orient
  set x [expr { $x + $width }]
  if { $column == 0 || $column == 2 } {
    set x [expr { $x + $channel }]
  }
  incr column
}
set columns_right $x
set column_top [expr { $column_bottom + 2 * $height + $gap }]

# Error memories stacked in the upper right corner with their pins towards the accumulators
# and the result stream, above the result pins.
set error_master [[memory u_err_0] getMaster]
set error_width [expr { double([$error_master getWidth]) / $dbu }]
set error_height [expr { double([$error_master getHeight]) / $dbu }]
set error_left [expr { $core_right - $error_width }]
set error_bottom [stack_bottom [expr { 2 * $error_height + $gap }]]
place_memory u_err_1 $error_left $error_bottom R0
place_memory u_err_0 $error_left [expr { $error_bottom + $error_height + $gap }] R0

# Keep room in the pin channels, along the lane side and beside the error memories' pins
# for the hold buffers that the memory inputs need after the clock tree.
foreach left [list [expr { $core_left + $width }] [expr { $core_left + 3 * $width + $channel }]] {
  create_blockage -region [list $left $column_bottom [expr { $left + $channel }] $column_top] -max_density 30
}
create_blockage -region [list $columns_right $column_bottom [expr { $columns_right + 6.0 }] $column_top] -max_density 30
create_blockage -region [list [expr { $error_left - 6.0 }] $error_bottom $error_left $core_top] -max_density 30

foreach wrapper [lsort [dict keys $::memories]] {
  set inst [memory $wrapper]
  lassign [$inst getLocation] mx my
  puts [format "Macro %-16s %-6s %9.3f %9.3f %s" $wrapper [[$inst getMaster] getName] \
    [expr { double($mx) / $dbu }] [expr { double($my) / $dbu }] [$inst getOrient]]
}
