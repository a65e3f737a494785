set design $::env(CHECK_DESIGN)
if { [string match *.odb $design] } {
  read_db $design
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  set netlist [open $design]
  regexp -line {^\s*module\s+(\w+)} [read $netlist] -> top
  close $netlist
  link_design $top
}

# Taps, fillers and decaps are physical only, so the share counts the other standard cells.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type] } {
    incr physical
  } elseif { ![string match CORE* $type] } {
    continue
  } elseif { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt] } {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

if { [llength $unknown] > 0 } {
  puts "vt-share: [llength $unknown] cells of no known Vt, as [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if { $total == 0 } {
  puts "vt-share: no standard cells in $design"
  exit 1
}

foreach vt {L R SL} name {LVT RVT SLVT} {
  puts [format "vt-share: %-4s %7d %6.2f%%" $name [dict get $counts $vt] [expr { 100.0 * [dict get $counts $vt] / $total }]]
}
set share [expr { 100.0 * [dict get $counts SL] / $total }]
set over [expr { $share > $::env(CHECK_LIMIT) }]
puts [format "vt-share: %d standard cells, %d taps, fillers and decaps left out, SLVT %.2f%% against %s%%, %s" \
  $total $physical $share $::env(CHECK_LIMIT) [expr { $over ? "FAIL" : "pass" }]]
exit $over
