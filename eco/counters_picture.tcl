read_db $::env(COUNTERS_DESIGN)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl

set cells [read_cells $::env(COUNTERS_CELLS)]
set moved [expr { [file exists $::env(COUNTERS_MOVED)] ? [read_names $::env(COUNTERS_MOVED)] : {} }]

proc png_chunk { kind data } {
  return [binary format I [string length $data]]$kind$data[binary format I [zlib crc32 $kind$data]]
}

# rows of colours, top row first, each square drawn scale pixels wide
proc write_png { path rows scale } {
  set lines {}
  foreach row $rows {
    set pixels [join [lmap colour $row { string repeat [binary format c3 $colour] $scale }] ""]
    append lines [string repeat "\x00$pixels" $scale]
  }
  set width [expr { [llength [lindex $rows 0]] * $scale }]
  set height [expr { [llength $rows] * $scale }]
  set file [open $path wb]
  puts -nonewline $file "\x89PNG\r\n\x1a\n"
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $lines 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}

# Black ground, start cells in dark grey, memories in dark green, spare cells in red, start
# cells that legalization moved in magenta and the new cells in yellow, over a window in um.
proc draw { path window square scale } {
  upvar #0 cells cells moved moved dbu dbu
  lassign $window left bottom right top
  set columns [expr { int(($right - $left) / $square) + 1 }]
  set count [expr { int(($top - $bottom) / $square) + 1 }]
  set rows [lrepeat $count [lrepeat $columns {0 0 0}]]
  set layers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [is_physical_master $master] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $cells $name] } {
      set colour {250 210 40}
      set layer 3
    } elseif { $name in $moved } {
      set colour {230 60 230}
      set layer 2
    } elseif { [$master isBlock] } {
      set colour {20 80 40}
      set layer 0
    } elseif { [string match spare_* $name] } {
      set colour {200 40 40}
      set layer 1
    } else {
      set colour {90 90 90}
      set layer 0
    }
    dict lappend layers $layer [list [$inst getBBox] $colour]
  }
  foreach layer [lsort [dict keys $layers]] {
    foreach item [dict get $layers $layer] {
      lassign $item box colour
      set x_min [expr { int((double([$box xMin]) / $dbu - $left) / $square) }]
      set x_max [expr { int((double([$box xMax]) / $dbu - $left) / $square) }]
      set y_min [expr { int((double([$box yMin]) / $dbu - $bottom) / $square) }]
      set y_max [expr { int((double([$box yMax]) / $dbu - $bottom) / $square) }]
      if { $x_max < 0 || $y_max < 0 || $x_min >= $columns || $y_min >= $count } {
        continue
      }
      for { set y [expr { max(0, $y_min) }] } { $y <= min($y_max, $count - 1) } { incr y } {
        set row [expr { $count - 1 - $y }]
        for { set x [expr { max(0, $x_min) }] } { $x <= min($x_max, $columns - 1) } { incr x } {
          lset rows $row $x $colour
        }
      }
    }
  }
  write_png $path $rows $scale
  puts [format "picture: %s, %d x %d squares of %.2f um" $path $columns $count $square]
}

set die [$block getDieArea]
draw $::env(COUNTERS_PICTURE) [list 0 0 [expr { double([$die xMax]) / $dbu }] [expr { double([$die yMax]) / $dbu }]] 0.5 2

# the new cells' region, closer
set boxes [lmap name [dict keys $cells] { [$block findInst $name] getBBox }]
set margin 10
set window [list \
  [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - $margin }] \
  [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu) - $margin }] \
  [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + $margin }] \
  [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu) + $margin }]]
set square [expr { max(0.06, max([lindex $window 2] - [lindex $window 0], [lindex $window 3] - [lindex $window 1]) / 1000.0) }]
draw $::env(COUNTERS_PICTURE_ZOOM) $window $square 1
