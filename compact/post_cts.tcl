source $::env(FLOW_SCRIPTS)/post_cts.tcl

# memory clock repeaters
# The upper memories' clock pins lie at the core's top edge, up to 90 um from the nearest
# free leaf of the core tree, and with the copy buffer halfway the pin saw 60 ps of slew at SS,
# and the copy's input 58 ps. Where the copy stands more than 20 um from its pin, a second
# buffer next to the pin takes the pin's 25 fF off the long wire, and the copy moves next to
# its leaf buffer, so that the long wire hangs on the copy and not on the tree above it.
set repeat_distance [expr { 20.0 * $dbu }]
set repeated 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  set memory_pin [[$block findInst $inst_name] findITerm $pin_name]
  set net [$memory_pin getNet]
  set copy [[driver_of $net] getInst]
  lassign [iterm_center $memory_pin] memory_x memory_y
  lassign [$copy getLocation] copy_x copy_y
  set distance [expr { abs($copy_x - $memory_x) + abs($copy_y - $memory_y) }]
  if { $distance <= $repeat_distance } {
    continue
  }
  set name [$net getName]_pin
  set repeater [odb::dbInst_create $block [$copy getMaster] ${name}_buffer]
  set pin_net [odb::dbNet_create $block $name]
  $pin_net setSigType CLOCK
  $memory_pin disconnect
  $memory_pin connect $pin_net
  foreach iterm [$repeater getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $pin_net
    }
  }
  set share [expr { 3.0 * $dbu / $distance }]
  $repeater setLocation [expr { round($memory_x + ($copy_x - $memory_x) * $share) }] \
    [expr { round($memory_y + ($copy_y - $memory_y) * $share) }]
  $repeater setPlacementStatus PLACED
  set leaf_x [expr { 2 * $copy_x - $memory_x }]
  set leaf_y [expr { 2 * $copy_y - $memory_y }]
  $copy setLocation [expr { round($leaf_x + ($memory_x - $leaf_x) * $share / 2.0) }] \
    [expr { round($leaf_y + ($memory_y - $leaf_y) * $share / 2.0) }]
  puts [format "Memory clock repeater: %s/%s, %.1f um from %s" $inst_name $pin_name \
    [expr { double($distance) / $dbu }] [$copy getName]]
  incr repeated
}
puts "Memory clock repeaters: $repeated"

# the latencies of those memories changed, so timing is repaired again
if { $repeated > 0 } {
  global_connect
  estimate_parasitics -placement
  set_dont_use [get_lib_cells */HB*]
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells */HB*]
  repair_timing_helper -hold
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
}
