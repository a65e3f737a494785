proc scan_master_name { name } {
  if { [regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc master_area { master } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

proc notch_corner { die_width die_height site_width row_height } {
  set x [expr { round($die_width * (1.0 - $::env(NOTCH_WIDTH_SHARE)) / $site_width) * $site_width }]
  set y [expr { round($die_height * (1.0 - $::env(NOTCH_HEIGHT_SHARE)) / $row_height) * $row_height }]
  return [list $x $y]
}

proc place_site { } {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if { $site ne "NULL" } {
      return $site
    }
  }
  error "site $::env(PLACE_SITE) not found"
}

proc notch_box { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set site [place_site]
  set die_width [expr { double([$die xMax]) / $dbu }]
  set die_height [expr { double([$die yMax]) / $dbu }]
  lassign [notch_corner $die_width $die_height \
    [expr { double([$site getWidth]) / $dbu }] [expr { double([$site getHeight]) / $dbu }]] x y
  return [list $x $y $die_width $die_height]
}
