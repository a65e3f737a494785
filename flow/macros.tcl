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
set core_bottom [expr { double([$core yMin]) / $dbu }]
set pixel_master [[memory u_dbk_a0] getMaster]
set width [expr { double([$pixel_master getWidth]) / $dbu }]
set height [expr { double([$pixel_master getHeight]) / $dbu }]
set channel $::env(MEMORY_CHANNEL)

# Five two-high columns, set b below set a of the same bank, one row apart. R0 has the pins on the left
# edge, MY on the right: C1 and C2 face channel 1, C3 and C4 channel 2, C5 the lanes.
set columns {
  {src 0 MY}
  {src 1 R0}
  {dbk 0 MY}
  {dbk 1 R0}
  {dbk 2 MY}
}
set x $core_left
set column 0
foreach spec $columns {
  lassign $spec stream bank orient
  place_memory u_${stream}_b$bank $x $core_bottom $orient
  place_memory u_${stream}_a$bank $x [expr { $core_bottom + $height + $::env(MEMORY_SET_GAP) }] $orient
  set x [expr { $x + $width }]
  if { $column == 0 || $column == 2 } {
    set x [expr { $x + $channel }]
  }
  incr column
}
set columns_right $x

# Keep room in the pin channels and along the lane side for the hold buffers that the
# memory inputs need after the clock tree.
set column_top [expr { $core_bottom + 2 * $height + $::env(MEMORY_SET_GAP) }]
foreach left [list [expr { $core_left + $width }] [expr { $core_left + 3 * $width + $channel }]] {
  create_blockage -region [list $left $core_bottom [expr { $left + $channel }] $column_top] -max_density 30
}
create_blockage -region [list $columns_right $core_bottom [expr { $columns_right + 6.0 }] $column_top] -max_density 30

# error memories back to back at the bottom edge, left of the result pins
set result_left 1e9
foreach bterm [$block getBTerms] {
  if { [string match res_* [$bterm getName]] } {
    set result_left [expr { min($result_left, double([[$bterm getBBox] xMin]) / $dbu) }]
  }
}
set error_width [expr { double([[[memory u_err_0] getMaster] getWidth]) / $dbu }]
set error_right [expr { $result_left - 6.0 }]
place_memory u_err_1 [expr { $error_right - $error_width }] $core_bottom MY
place_memory u_err_0 [expr { $error_right - 2 * $error_width }] $core_bottom R0

foreach wrapper [lsort [dict keys $::memories]] {
  set inst [memory $wrapper]
  lassign [$inst getLocation] mx my
  puts [format "Macro %-16s %-6s %9.3f %9.3f %s" $wrapper [[$inst getMaster] getName] \
    [expr { double($mx) / $dbu }] [expr { double($my) / $dbu }] [$inst getOrient]]
}
