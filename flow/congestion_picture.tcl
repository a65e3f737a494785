read_db $::env(FLOW_DESIGN)
source $::env(FLOW_RC)
source $::env(FLOW_FASTROUTE)
global_route -allow_congestion

# use of the signal layers' capacity in each gcell, over all of them and on the fullest, and the macros
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers [lmap name {M2 M3 M4 M5 M6 M7} { [$block getTech] findLayer $name }]
set out [open $::env(FLOW_CONGESTION) w]
puts $out "kind,x,y,width,height,use,fullest"
for { set i 0 } { $i < [llength $xs] } { incr i } {
  for { set j 0 } { $j < [llength $ys] } { incr j } {
    set usage 0
    set capacity 0
    set fullest 0.0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      set usage [expr { $usage + $layer_usage }]
      set capacity [expr { $capacity + $layer_capacity }]
      if { $layer_capacity > 0 } {
        set fullest [expr { max($fullest, double($layer_usage) / $layer_capacity) }]
      } elseif { $layer_usage > 0 } {
        set fullest 9.999
      }
    }
    set use [expr { $capacity > 0 ? double($usage) / $capacity : 0.0 }]
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    set next_x [expr { $i + 1 < [llength $xs] ? [lindex $xs [expr { $i + 1 }]] : [[$block getDieArea] xMax] }]
    set next_y [expr { $j + 1 < [llength $ys] ? [lindex $ys [expr { $j + 1 }]] : [[$block getDieArea] yMax] }]
    puts $out [format "gcell,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" [expr { $x / $dbu }] [expr { $y / $dbu }] \
      [expr { ($next_x - $x) / $dbu }] [expr { ($next_y - $y) / $dbu }] $use $fullest]
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out [format "macro,%.3f,%.3f,%.3f,%.3f,0,0" [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
      [expr { ([$box xMax] - [$box xMin]) / $dbu }] [expr { ([$box yMax] - [$box yMin]) / $dbu }]]
  }
}
close $out
