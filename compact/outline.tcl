source $::env(FLOW_SCRIPTS)/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# starting area, every flop at its scan size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set scan_name [scan_master_name [$master getName]]
  if { $scan_name ne "" } {
    set master [$db findMaster $scan_name]
    incr flops
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

# site and row pitch
set site [place_site]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Die from the target core area with W = aspect * H: (W - 2m)(H - 2m) = area. The core is
# rounded to whole rows and sites, and its width then follows the die's ratio.
set margin $::env(OUTLINE_MARGIN)
set aspect $::env(OUTLINE_ASPECT)
set target_core [expr { ($cell_area + $macro_area) / $::env(START_UTILIZATION) }]
if { $::env(FROZEN_OUTLINE) ne "" } {
  lassign $::env(FROZEN_OUTLINE) die_width die_height
} else {
  set b [expr { -2.0 * $margin * ($aspect + 1.0) }]
  set c [expr { 4.0 * $margin * $margin - $target_core }]
  set height [expr { (-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
  set core_height [expr { round(($height - 2.0 * $margin) / $row_height) * $row_height }]
  set die_height [expr { $core_height + 2.0 * $margin }]
  set core_width [expr { round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width }]
  set die_width [expr { $core_width + 2.0 * $margin }]
}

set core_width [expr { $die_width - 2.0 * $margin }]
set core_height [expr { $die_height - 2.0 * $margin }]
set core_area [expr { $core_width * $core_height }]
set utilization [expr { ($cell_area + $macro_area) / $core_area }]

puts [format "Outline: %d scan flops, cells %.1f um2, macros %.1f um2" $flops $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um (%.1f um2, %.4f:1), core %.1f um2, utilization %.2f%%" \
  $die_width $die_height [expr { $die_width * $die_height }] [expr { $die_width / $die_height }] \
  $core_area [expr { 100.0 * $utilization }]]

# Two-high memory column with a row halo above and below. Where the core is lower, the
# memories must be arranged otherwise.
set column_need [expr { $::env(MEMORY_COLUMN_HEIGHT) + $::env(MEMORY_SET_GAP) + 2.0 * $::env(MACRO_ROWS_HALO_Y) }]
if { $core_height < $column_need } {
  error [format "core height %.2f um is below the two-high memory column with halos (%.2f um)" \
    $core_height $column_need]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

set record [open $::env(RESULTS_DIR)/outline.txt w]
puts $record "scan_flops $flops"
puts $record [format "cell_area_um2 %.3f" $cell_area]
puts $record [format "macro_area_um2 %.3f" $macro_area]
puts $record [format "die_um %.3f %.3f" $die_width $die_height]
puts $record [format "die_area_um2 %.3f" [expr { $die_width * $die_height }]]
puts $record [format "core_um2 %.3f" $core_area]
puts $record [format "utilization %.4f" $utilization]
close $record
