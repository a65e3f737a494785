set failures 0
proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}
proc pass { message } {
  puts "ok   $message"
}

# flow settings
set settings [dict create]
# settings of the flow, a later file overriding an earlier one
foreach file $::env(FLOW_CONFIG) {
  set config [open $file]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $config
}
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    error "setting $name is missing from $::env(FLOW_CONFIG)"
  }
  return [dict get $::settings $name]
}

# A missing OUTLINE_SHAPE is the notched outline of the 1.1 GHz design.
set shape [expr { [dict exists $settings OUTLINE_SHAPE] ? [dict get $settings OUTLINE_SHAPE] : "notched" }]
if { $shape ni {notched rectangle} } {
  fail "outline shape '$shape' is neither notched nor rectangle"
  puts "check_floorplan: $failures failures"
  exit 1
}
set notched [expr { $shape eq "notched" }]

set design $::env(FLOW_DESIGN)
if { [file extension $design] eq ".odb" } {
  read_db $design
} else {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $design
}
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } {
  return [expr { $value / $::dbu }]
}

# outline and notch, from the die and the stated shares
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
if { $notched } {
  set notch_x [expr { $die_width * (1.0 - [setting NOTCH_WIDTH_SHARE]) }]
  set notch_y [expr { $die_height * (1.0 - [setting NOTCH_HEIGHT_SHARE]) }]
  set margin [setting OUTLINE_MARGIN]
  set tolerance 0.3
  proc in_notch { x0 y0 x1 y1 } {
    return [expr { [um $x1] > $::notch_x + $::tolerance && [um $y1] > $::notch_y + $::tolerance
      && [um $x0] < $::die_width && [um $y0] < $::die_height }]
  }
}
# The width may miss the ratio by the rounding to whole sites only.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set ratio [expr { $die_width / $die_height }]
if { abs($die_width - [setting OUTLINE_ASPECT] * $die_height) > $site_width } {
  fail [format "outline %.3f x %.3f um is %.4f:1, not %s:1 within one site of %.3f um" \
    $die_width $die_height $ratio [setting OUTLINE_ASPECT] $site_width]
}

# starting utilization on the core
set record [open $::env(FLOW_RESULTS)/outline.txt]
set outline [dict create]
foreach line [split [read $record] "\n"] {
  if { [llength $line] > 1 } {
    dict set outline [lindex $line 0] [lrange $line 1 end]
  }
}
close $record
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    set macro_area [expr { $macro_area + [um [expr { [$box xMax] - [$box xMin] }]] * [um [expr { [$box yMax] - [$box yMin] }]] }]
  }
}
set core_width [um [expr { [$core xMax] - [$core xMin] }]]
set core_height [um [expr { [$core yMax] - [$core yMin] }]]
set core_area [expr { $core_width * $core_height }]
if { $notched } {
  set core_area [expr { $core_area - ($die_width - $notch_x) * ($die_height - $notch_y) }]
}
set utilization [expr { 100.0 * ([dict get $outline cell_area_um2] + $macro_area) / $core_area }]
set target [expr { 100.0 * [setting START_UTILIZATION] }]
if { abs([lindex [dict get $outline die_um] 0] - $die_width) > 0.01 } {
  fail "the outline record does not belong to this die"
} elseif { abs($utilization - $target) > 1.0 } {
  fail [format "starting utilization %.2f%% is off %.0f%% by more than 1" $utilization $target]
} else {
  pass [format "starting utilization %.2f%% of %.0f um2" $utilization $core_area]
}

# die ceiling from the limits
if { ![info exists ::env(FLOW_LIMITS)] || ![file readable $::env(FLOW_LIMITS)] } {
  fail "no readable limits file in FLOW_LIMITS, so the die ceiling is not checked"
} else {
  set goals {}
  set in_goal 0
  set limits [open $::env(FLOW_LIMITS)]
  foreach line [split [read $limits] "\n"] {
    if { [regexp {^\s*\[} $line] } {
      set in_goal [regexp {^\s*\[\[goal\]\]\s*(#.*)?$} $line]
      if { $in_goal } {
        lappend goals [dict create]
      }
    } elseif { $in_goal && [regexp {^\s*(\w+)\s*=\s*("[^"]*"|[^#\s]+)\s*(#.*)?$} $line -> key value] } {
      lset goals end [dict replace [lindex $goals end] $key [string trim $value \"]]
    }
  }
  close $limits
  set ceiling ""
  foreach goal $goals {
    if { [dict exists $goal figure] && [dict get $goal figure] eq "die_area_um2" && [dict exists $goal max] } {
      set ceiling [dict get $goal max]
    }
  }
  set die_area [expr { $die_width * $die_height }]
  if { ![string is double -strict $ceiling] } {
    fail "$::env(FLOW_LIMITS) has no die_area_um2 goal with a numeric max"
  } elseif { $die_area > $ceiling } {
    fail [format "die of %.2f x %.2f um is %.0f um2, over the %s um2 ceiling" $die_width $die_height $die_area $ceiling]
  } else {
    pass [format "die of %.0f um2 within the %s um2 ceiling" $die_area $ceiling]
  }
}

# memory columns: two high, set a one row above set b, pins facing alternately
set before $failures
set set_gap [expr { round([setting MEMORY_SET_GAP] * $dbu) }]
set column_need [expr { [setting MEMORY_COLUMN_HEIGHT] + [setting MEMORY_SET_GAP] + 2.0 * [setting MACRO_ROWS_HALO_Y] }]
if { $core_height < $column_need } {
  fail [format "core height %.2f um is below the memory column's %.2f um" $core_height $column_need]
}
set columns [dict create]
set error_memories {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  if { [lsearch -exact {R0 MY} [$inst getOrient]] < 0 } {
    fail "macro [$inst getName] is turned ([$inst getOrient])"
  }
  if { $master eq "fakeram_256x128" } {
    dict lappend columns [$box xMin] $inst
    if { $notched && [um [$box xMax]] > $notch_x - $margin } {
      fail "pixel memory [$inst getName] lies outside the left arm"
    }
  } elseif { $notched && ([um [$box yMax]] > $notch_y - $margin || [um [$box xMin]] < $notch_x - $margin) } {
    fail "error memory [$inst getName] lies outside the bottom arm"
  } elseif { !$notched && $master eq "fakeram_256x64" } {
    lappend error_memories $inst
  }
}
set facing {MY R0 MY R0 MY}
set index 0
set column_edges {}
foreach x [lsort -integer [dict keys $columns]] {
  set pair [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }} } } [dict get $columns $x]]
  lassign $pair lower upper
  lappend column_edges [list $x [[$lower getBBox] xMax]]
  if { [llength $pair] != 2 || [[$upper getBBox] yMin] - [[$lower getBBox] yMax] != $set_gap
       || [regsub {_[ab]([0-9])[./].*} [$lower getName] {\1}] ne [regsub {_[ab]([0-9])[./].*} [$upper getName] {\1}] } {
    fail "column at x [um $x] is not one bank in two memories one row apart: [lmap inst $pair { $inst getName }]"
  } elseif { [$lower getOrient] ne [lindex $facing $index] || [$upper getOrient] ne [lindex $facing $index] } {
    fail "column [expr { $index + 1 }] is [$lower getOrient], its pins do not face its channel"
  }
  incr index
}
if { $index != 5 } {
  fail "$index pixel memory columns, not 5"
}

# columns from the core's left edge
if { !$notched } {
  set place_tolerance 0.05
  set channel [setting MEMORY_CHANNEL]
  set expected [um [$core xMin]]
  set index 0
  foreach edges $column_edges {
    lassign $edges left right
    set place [expr { $index == 0 ? "the core's left edge" : $index == 1 ? "channel 1" : $index == 3 ? "channel 2" : "column $index" }]
    if { abs([um $left] - $expected) > $place_tolerance } {
      fail [format "column %d stands at x %.3f um, not at %.3f um beside %s" [expr { $index + 1 }] [um $left] $expected $place]
    }
    set expected [expr { [um $right] + ($index == 0 || $index == 2 ? $channel : 0.0) }]
    incr index
  }
}
if { $failures == $before } {
  pass [format "five memory columns of %.2f um in a core of %.2f um, unturned, pins facing the channels and the lanes" \
    $column_need $core_height]
}

# error memories in the corner
if { !$notched } {
  set before $failures
  # The stacks stand as high as whole 2.16 um steps from the core's bottom edge allow, so less
  # than one step stays free above them.
  set stack_step 2.16
  set stack [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }} } } $error_memories]
  foreach inst $stack {
    set box [$inst getBBox]
    if { [$inst getOrient] ne "R0" } {
      fail "error memory [$inst getName] is [$inst getOrient], its pins do not face the logic"
    }
    if { abs([um [$box xMax]] - [um [$core xMax]]) > $place_tolerance } {
      fail [format "error memory %s spans x %.3f to %.3f um, not up to the core's right edge at %.3f um" \
        [$inst getName] [um [$box xMin]] [um [$box xMax]] [um [$core xMax]]]
    }
  }
  if { [llength $stack] != 2 } {
    fail "[llength $stack] error memories, not 2"
  } else {
    lassign $stack lower upper
    if { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] != $set_gap || [[$upper getBBox] xMin] != [[$lower getBBox] xMin] } {
      fail "error memories [$lower getName] and [$upper getName] are not stacked one row apart"
    }
    set headroom [um [expr { [$core yMax] - [[$upper getBBox] yMax] }]]
    if { $headroom >= $stack_step } {
      fail [format "error memories stand %.2f um below the core's top edge, not in the upper right corner" $headroom]
    }
  }
  if { $failures == $before } {
    pass "two error memories stacked in the upper right corner, pins facing the logic"
  }
}

if { $notched } {
  # notch keep-out on every layer
  set before $failures
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      fail "row [$row getName] enters the notch"
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      fail "instance [$inst getName] lies in the notch"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [in_notch [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] } {
          fail "supply wire of [$net getName] enters the notch"
          break
        }
      }
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [um [$box xMin]] <= $notch_x + $tolerance && [um [$box yMin]] <= $notch_y + $tolerance
         && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax] } {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if { [lsearch -exact $covered $layer] < 0 } {
      fail "no routing obstruction covers the notch on $layer"
    }
  }
} else {
  # rectangular core and its rows
  set before $failures
  set margin [setting OUTLINE_MARGIN]
  set rows [$block getRows]
  if { [llength $rows] == 0 } {
    fail "the core has no rows"
    set site_width 0.0
    set row_height 0.0
  } else {
    set site [[lindex $rows 0] getSite]
    set site_width [um [$site getWidth]]
    set row_height [um [$site getHeight]]
  }
  set insets [list [expr { [$core xMin] - [$die xMin] }] [expr { [$core yMin] - [$die yMin] }] \
    [expr { [$die xMax] - [$core xMax] }] [expr { [$die yMax] - [$core yMax] }]]
  set worst [tcl::mathfunc::max {*}[lmap inset $insets { expr { abs([um $inset] - $margin) } }]]
  if { [$die xMin] != 0 || [$die yMin] != 0 || $worst > $site_width } {
    fail [format "core %.3f %.3f %.3f %.3f um is not the die 0 0 %.3f %.3f um less %s um on every side" \
      [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $die_width $die_height $margin]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    fail [format "routing obstruction on %s at %.3f %.3f %.3f %.3f um in the rectangular outline" [[$box getTechLayer] getName] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  # macros grown by their halos
  set halo_x [expr { round([setting MACRO_ROWS_HALO_X] * $dbu) }]
  set halo_y [expr { round([setting MACRO_ROWS_HALO_Y] * $dbu) }]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend keep_outs [list [$inst getName] [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
        [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    }
  }
  proc keep_out_of { x0 y0 x1 y1 } {
    foreach keep_out $::keep_outs {
      lassign $keep_out name left bottom right top
      if { $x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1 } {
        return $name
      }
    }
    return ""
  }

  # rows out of the keep-outs
  set cover {}
  set stray {}
  foreach row $rows {
    set box [$row getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend stray "row [$row getName] leaves the core"
    }
    set macro [keep_out_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $macro ne "" } {
      lappend stray "row [$row getName] enters the keep-out of $macro"
    }
    lappend cover [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach message [lrange $stray 0 4] {
    fail $message
  }
  if { [llength $stray] > 5 } {
    fail "[llength $stray] row faults in all"
  }

  # The rows stop at whole sites and rows outside a keep-out, so each keep-out counts one site
  # and one row larger when the rows' cover of the core is measured. The row cut also drops a
  # strip of less than one halo between a keep-out and the core's edge, such as the one above
  # the memory columns, so the keep-out then reaches the edge.
  set site_dbu [expr { round($site_width * $dbu) }]
  set row_dbu [expr { round($row_height * $dbu) }]
  foreach keep_out $keep_outs {
    lassign $keep_out name left bottom right top
    set left [expr { $left - [$core xMin] < $halo_x ? [$core xMin] : $left - $site_dbu }]
    set bottom [expr { $bottom - [$core yMin] < $halo_y ? [$core yMin] : $bottom - $row_dbu }]
    set right [expr { [$core xMax] - $right < $halo_x ? [$core xMax] : $right + $site_dbu }]
    set top [expr { [$core yMax] - $top < $halo_y ? [$core yMax] : $top + $row_dbu }]
    lappend cover [odb::newSetFromRect $left $bottom $right $top]
  }
  set open [odb::getRectangles [odb::subtractSet [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    [odb::orSets $cover]]]
  set open_area 0.0
  foreach rect $open {
    set open_area [expr { $open_area + [um [expr { [$rect xMax] - [$rect xMin] }]] * [um [expr { [$rect yMax] - [$rect yMin] }]] }]
  }
  foreach rect [lrange $open 0 4] {
    fail [format "no row covers the core at %.3f %.3f %.3f %.3f um" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
  }
  if { [llength $open] > 5 } {
    fail [format "%d places of %.1f um2 in all have no row" [llength $open] $open_area]
  }

  # cells out of the keep-outs
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set box [$inst getBBox]
    set macro [keep_out_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $macro ne "" } {
      incr intruders
      if { $intruders <= 5 } {
        fail [format "cell %s at %.3f %.3f um lies in the keep-out of %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] $macro]
      }
    }
  }
  if { $intruders > 5 } {
    fail "$intruders cells in all lie in macro keep-outs"
  }
  if { $failures == $before } {
    pass [format "rectangular core of %.0f um2 without obstructions, rows over all of it but the macro keep-outs, no cell in a keep-out" \
      $core_area]
  }
  set before $failures
}

# signal wires: layers and the notch
set top_signal [setting MAX_ROUTING_LAYER]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
if { $top_signal ne "M7" } {
  fail "signals may route up to $top_signal, not M7"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" } {
    continue
  }
  $decoder begin $wire
  set previous ""
  set faults {}
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT } {
      set previous ""
      if { [[$decoder getLayer] getRoutingLevel] > $top_level } {
        lappend faults "routes on [[$decoder getLayer] getName]"
      }
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $notched && $previous ne "" } {
        lassign [concat $previous $point] x0 y0 x1 y1
        if { [in_notch [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]] } {
          lappend faults "is wired through the notch"
        }
      }
      set previous $point
    }
  }
  foreach fault [lsort -unique $faults] {
    fail "net [$net getName] $fault"
  }
}

if { $notched } {
  # pin sides
  set lanes_left 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
      set lanes_left [expr { max($lanes_left, [um [[$inst getBBox] xMax]]) }]
    }
  }
  foreach bterm [$block getBTerms] {
    if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
      continue
    }
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set left [expr { $x < 1.0 }]
    set right [expr { $x > $die_width - 1.0 }]
    set bottom [expr { $y < 1.0 }]
    switch -glob $name {
      dbk_* { set good [expr { $left && $y >= $die_height / 2 }] }
      src_* { set good [expr { $left && $y < $die_height / 2 }] }
      res_* - axil_* { set good [expr { $bottom && $x >= $notch_x }] }
      clk - reg_clk - rst_n - reg_rst_n { set good [expr { $bottom && $x > $lanes_left && $x < $notch_x }] }
      scan_* { set good [expr { $right && $y < $notch_y }] }
      default { set good 0 }
    }
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if { [[$shape getTechLayer] getRoutingLevel] > $top_level } {
          set good 0
        }
      }
    }
    if { !$good } {
      fail [format "port %s at %.2f %.2f um is off its side or layer" $name $x $y]
    }
  }
  if { $failures == $before } {
    pass "notch clear on every layer, pins on their sides, signals on M1 to $top_signal"
  }
} else {
  # pin edges and places
  set placed [expr { [llength $column_edges] == 5 && [llength $error_memories] == 2 }]
  if { $placed } {
    set source_right [um [lindex $column_edges 1 1]]
    set columns_right [um [lindex $column_edges 4 1]]
    set error_bottom [um [tcl::mathfunc::min {*}[lmap inst $error_memories { [$inst getBBox] yMin }]]]
  } else {
    fail "pins are checked for their edges only, without five memory columns and two error memories"
    set source_right 0.0
    set columns_right 0.0
    set error_bottom 0.0
  }
  set misplaced {}
  set pin_layers [dict create right [setting SIDE_PIN_LAYER] bottom [setting BOTTOM_PIN_LAYER]]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sides {}
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
        if { [$shape xMin] <= [$die xMin] } { lappend sides left }
        if { [$shape xMax] >= [$die xMax] } { lappend sides right }
        if { [$shape yMin] <= [$die yMin] } { lappend sides bottom }
        if { [$shape yMax] >= [$die yMax] } { lappend sides top }
      }
    }
    set sides [lsort -unique $sides]
    set layers [lsort -unique $layers]
    set box [$bterm getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set where [format "port %s at %.2f %.2f um" $name $x $y]
    set banned {}
    foreach side $sides {
      if { $side in {top left} } {
        lappend banned $side
      }
    }
    if { [llength $banned] > 0 } {
      lappend misplaced "$where is on the [join $banned /] edge, where no pin may stand"
      continue
    }
    if { [lsearch -exact {POWER GROUND} [$bterm getSigType]] >= 0 } {
      continue
    }
    switch -glob $name {
      src_* { lassign [list bottom [expr { $x < $source_right }] "under the source columns"] side inside part }
      dbk_* { lassign [list bottom [expr { $x >= $source_right && $x < $columns_right }] "under the deblocked columns"] side inside part }
      clk - reg_clk - rst_n - reg_rst_n { lassign [list bottom [expr { $x > $columns_right }] "right of the pixel columns"] side inside part }
      res_* - axil_* - scan_* { lassign [list right [expr { $y < $error_bottom }] "below the error memories"] side inside part }
      default {
        lappend misplaced "$where has no edge in the floorplan"
        continue
      }
    }
    if { [llength $layers] == 0 } {
      lappend misplaced "port $name has no pin shape"
    } elseif { $sides ne $side } {
      lappend misplaced "$where is on [expr { [llength $sides] ? "the [join $sides /] edge" : "no edge" }], not the $side"
    } elseif { $layers ne [dict get $pin_layers $side] } {
      lappend misplaced "$where is on [join $layers /], not [dict get $pin_layers $side]"
    } elseif { $placed && !$inside } {
      lappend misplaced "$where is not $part"
    }
    foreach layer $layers {
      if { [[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level } {
        lappend misplaced "$where has a shape on $layer, above $top_signal"
      }
    }
  }
  foreach message [lrange $misplaced 0 9] {
    fail $message
  }
  if { [llength $misplaced] > 10 } {
    fail "[llength $misplaced] pin faults in all"
  }
  if { $failures == $before } {
    pass "pins on the bottom and right edges under and beside their memories, none on the top or left, signals on M1 to $top_signal"
  }
}

# scan: chains by their connections, from scan_in to scan_out
proc is_relay { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}
proc output_term { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# scan inputs that a net reaches through buffers and inverters
proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { ($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master]) } {
        lappend sinks $iterm
      } elseif { [is_relay $inst] && [output_term $inst] ne "NULL" && [[output_term $inst] getNet] ne "NULL" } {
        lappend nets [[output_term $inst] getNet]
      }
    }
  }
  return $sinks
}

# port behind a pin, through buffers, inverters and clock gates
proc source_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_relay $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [lsearch -exact [setting RESET_PORTS] [$bterm getName]] >= 0 } {
        return 1
      }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [string match SDFH* [[$source getMaster] getName]] } {
      return [expr { [source_port [$source findITerm CLK]] ne [source_port [$inst findITerm CLK]] }]
    }
    if { ![is_relay $source] } {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    incr scan_flops
  }
  if { ([string match SDFH* $master] || [string match ICG* $master])
       && [source_port [$inst findITerm SE]] ne "scan_en" } {
    fail "scan enable of [$inst getName] does not come from scan_en"
  }
  if { [regexp {^(DFF|DHL)} $master] } {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}

set before $failures
set chains [setting SCAN_CHAINS]
set lengths {}
set on_chains 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $port eq "NULL" ? "NULL" : [$port getNet] }]
  set clocks {}
  set flops 0
  set latches 0
  set last ""
  set end ""
  while { $net ne "NULL" && $flops + $latches <= $scan_flops } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      fail "chain $chain forks or breaks after [expr { $flops + $latches }] cells"
      break
    }
    set sink [lindex $sinks 0]
    if { [string match *BTerm* $sink] } {
      set end [$sink getName]
      break
    }
    set inst [$sink getInst]
    if { [string match DLL* [[$inst getMaster] getName]] } {
      incr latches
      if { [source_port [$inst findITerm CLK]] ne [lindex $clocks end] } {
        fail "lockup latch [$inst getName] is not clocked by the launching clock"
      }
      lappend clocks latch
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set clock [source_port [$inst findITerm CLK]]
      if { [lindex $clocks end] ne $clock } {
        lappend clocks $clock
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
  lappend lengths $flops
  incr on_chains $flops
  set expected [expr { $chain == $chains - 1 ? {reg_clk latch clk} : {clk} }]
  if { $end ne "scan_out\[$chain\]" } {
    fail "chain $chain does not end on scan_out\[$chain\]"
  } elseif { $clocks ne $expected } {
    fail "chain $chain runs through $clocks, not $expected"
  } elseif { $last ne "" && [first_stage $last] } {
    fail "chain $chain ends on the first stage [$last getName]"
  }
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
if { $scan_flops == 0 || $on_chains != $scan_flops } {
  fail "$on_chains of $scan_flops scan flops are on the chains"
} elseif { $spread > 1 } {
  fail "chain lengths $lengths differ by $spread"
} elseif { $failures == $before } {
  pass "$chains scan chains of $lengths flops"
}

# macros: inside the core, on the grid, apart
set before $failures
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] { list $inst [[$inst getMaster] isBlock] }] 1]
set macros [lmap pair $macros { lindex $pair 0 }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name leaves the core"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { [$other getName] <= $name } {
      continue
    }
    set far [$other getBBox]
    if { [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if { [llength $macros] != 12 } {
  fail "[llength $macros] macros, not 12"
} elseif { $failures == $before } {
  pass "12 macros fixed inside the core, on the grid and apart"
}

# every supply pin on its supply net
set before $failures
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 5 } {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a [string tolower $type] net"
      }
    }
  }
}
if { $unconnected > 5 } {
  fail "$unconnected supply pins in all are unconnected"
} elseif { $failures == $before } {
  pass "every supply pin is on its supply net"
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all pass"
