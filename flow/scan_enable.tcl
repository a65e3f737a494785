# The constraints hold scan_en at a constant, so neither port buffering nor repair_design
# touches its net. It gets a tree of its own here, leaf buffers by location and two levels
# above them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vt [regsub {^TAPCELL_ASAP7_75t_} $::env(TAP_CELL_NAME) ""]

proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# groups of at most size pins, taken along 20 um wide vertical strips
proc pin_groups { iterms size } {
  set strip [expr { 20 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed [lmap iterm $iterms {
    lassign [pin_location $iterm] x y
    set column [expr { $x / $strip }]
    list $iterm $column [expr { $column % 2 ? -$y : $y }]
  }]
  set keyed [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  set groups {}
  for { set i 0 } { $i < [llength $keyed] } { incr i $size } {
    lappend groups [lmap item [lrange $keyed $i [expr { $i + $size - 1 }]] { lindex $item 0 }]
  }
  return $groups
}

proc drive_group { master name iterms } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  $buffer setLocation [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]

set leaf_inputs {}
set index 0
foreach group [pin_groups $loads 40] {
  lappend leaf_inputs [drive_group [$db findMaster BUFx4_ASAP7_75t_$vt] scan_en_leaf_$index $group]
  incr index
}
set middle_inputs {}
set index 0
foreach group [pin_groups $leaf_inputs 16] {
  lappend middle_inputs [drive_group [$db findMaster BUFx8_ASAP7_75t_$vt] scan_en_middle_$index $group]
  incr index
}
set root_input [drive_group [$db findMaster BUFx12f_ASAP7_75t_$vt] scan_en_root $middle_inputs]
$root_input connect $scan_enable
global_connect

puts "Scan enable: [llength $loads] pins under [llength $leaf_inputs] leaf and [llength $middle_inputs] middle buffers"
