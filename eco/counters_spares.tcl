read_db $::env(SPARES_START)
source $::env(COUNTERS_SCRIPTS)/counters_common.tcl

# cluster mix
set mix {}
set file [open $::env(SPARE_MIX)]
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  lassign [split $line \t] role master high low
  set cell [[ord::get_db] findMaster $master]
  if { $cell eq "NULL" } {
    error "spare master $master not found"
  }
  dict set mix $role [list $cell [expr { $high eq "-" ? {} : [split $high ,] }] \
    [expr { $low eq "-" ? {} : [split $low ,] }]]
}
close $file

# clusters and the ones that a change has used: a used cell has a net other than its
# cluster's ties with more pins than its own
set members {}
set used {}
foreach inst [$block getInsts] {
  if { ![regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> number role] } {
    continue
  }
  dict lappend members $number $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [regexp "^spare_${number}_(hi|lo)\$" [$net getName]] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      dict set used $number 1
    }
  }
}
if { [dict size $members] == 0 } {
  error "no spare cluster in $::env(SPARES_START)"
}
set last [tcl::mathfunc::max {*}[dict keys $members]]

# Each used cluster gets a whole new one, started at its centre and legalized into the free
# sites nearest it with every other cell held.
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set added {}
set touched [read_names $::env(COUNTERS_TOUCHED_BEFORE)]
foreach number [lsort -integer [dict keys $used]] {
  set x_min {}
  set y_min {}
  set x_max {}
  set y_max {}
  foreach inst [dict get $members $number] {
    set box [$inst getBBox]
    lappend x_min [$box xMin]
    lappend y_min [$box yMin]
    lappend x_max [$box xMax]
    lappend y_max [$box yMax]
  }
  set centre_x [expr { ([tcl::mathfunc::min {*}$x_min] + [tcl::mathfunc::max {*}$x_max]) / 2 }]
  set centre_y [expr { ([tcl::mathfunc::min {*}$y_min] + [tcl::mathfunc::max {*}$y_max]) / 2 }]
  incr last
  set nets {}
  foreach level {hi lo} {
    set net [odb::dbNet_create $block spare_${last}_$level]
    $net setSigType SIGNAL
    dict set nets $level $net
    lappend touched [$net getName]
  }
  dict for {role cell} $mix {
    lassign $cell master high low
    set inst [odb::dbInst_create $block $master spare_${last}_$role]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
    foreach pin $high {
      [$inst findITerm $pin] connect [dict get $nets hi]
    }
    foreach pin $low {
      [$inst findITerm $pin] connect [dict get $nets lo]
    }
    if { $role eq "tiehi" } {
      [$inst findITerm H] connect [dict get $nets hi]
    } elseif { $role eq "tielo" } {
      [$inst findITerm L] connect [dict get $nets lo]
    }
    lappend added $inst
  }
  puts [format "spares: spare_%d replaces the used spare_%d at (%.2f, %.2f) um" $last $number \
    [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]]
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement

puts "spares: [dict size $used] used clusters, [llength $added] spare cells added"

write_list $::env(COUNTERS_TOUCHED) [lsort -unique $touched]
write_db $::env(SPARES_OUT)
write_def $::env(SPARES_OUT_DEF)
