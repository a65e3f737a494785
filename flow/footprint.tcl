source $::env(FLOW_SCRIPTS)/common.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(OUTLINE_MARGIN)
lassign [notch_box] notch_x notch_y die_width die_height

# rows stop one core margin short of the notch
set row_limit_x [expr { round(($notch_x - $margin) * $dbu) }]
set row_limit_y [expr { round(($notch_y - $margin) * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $row_limit_y || [$box xMax] <= $row_limit_x } {
    continue
  }
  set site [$row getSite]
  set sites [expr { ($row_limit_x - [$box xMin]) / [$site getWidth] }]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# no cells and no metal in the notch
create_blockage -region [list [expr { $notch_x - $margin }] [expr { $notch_y - $margin }] $die_width $die_height]
foreach layer [$tech getLayers] {
  if { ![regexp {^M[1-9]$} [$layer getName]] } {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr { round($notch_x * $dbu) }] [expr { round($notch_y * $dbu) }] \
    [expr { round($die_width * $dbu) }] [expr { round($die_height * $dbu) }]
}

source $::env(FLOW_SCRIPTS)/pins.tcl
