# runs by reset order and start
# The design's assertions are left out of the random starts, since some look back across the
# reset into random state (the refinement turnaround's $past of six cycles).
set runs {}
foreach order $::env(CHECK_ORDERS) {
  lappend runs [list $order "RTL, X start" {} $::env(CHECK_RTL)]
  foreach seed $::env(CHECK_SEEDS) {
    lappend runs [list $order "RTL, random start $seed" \
      [string map [list SEED $seed MODULE cdef_search] $::env(CHECK_SIM_RANDOM)] $::env(CHECK_RTL)]
  }
  lappend runs [list $order "netlist, X start" $::env(CHECK_SIM_NO_DELAYS) $::env(CHECK_NETLIST)]
}

file mkdir $::env(CHECK_OUT)
set failed 0
set traces [dict create]
set rows {}
foreach run $runs {
  lassign $run order start options design
  set log [file join $::env(CHECK_OUT) [string map {", " _ " " _} "$order $start"].log]
  set command [list timeout $::env(CHECK_TIMEOUT) {*}$::env(CHECK_SIM) {*}$options {*}$::env(CHECK_SIM_TOP) reset_x_tb +order=$order \
    {*}$::env(CHECK_ARGS) {*}$::env(CHECK_MODELS) {*}$design $::env(CHECK_BENCH)]
  set status [catch { exec {*}$command >& $log } message]

  set trace ""
  set lengths "-"
  set passed 0
  set channel [open $log]
  while { [gets $channel line] >= 0 } {
    regexp {^reset-x \S+: trace ([0-9a-f]+)} $line -> trace
    if { [regexp {rst_n low for ([0-9]+) clk edges, reg_rst_n low for ([0-9]+)} $line -> core register] } {
      set lengths "$core, $register"
    }
    if { [regexp {^reset-x \S+: .* PASS$} $line] } {
      set passed 1
    }
    if { [regexp {^reset-x \S+: \S+ unknown in} $line] } {
      puts "[file rootname [file tail $log]]: [string trim [lindex [split $line :] end]]"
    }
  }
  close $channel

  set result pass
  if { $status != 0 || !$passed || $trace eq "" } {
    set result "FAIL ([file tail $log])"
    set failed 1
  } elseif { [dict exists $traces $order] && [dict get $traces $order] ne $trace } {
    set result "FAIL (trace differs from the first passing run)"
    set failed 1
  } else {
    dict set traces $order $trace
  }
  lappend rows [format "%-15s %-24s %-7s %-17s %s" $order $start $lengths [expr { $trace eq "" ? "-" : $trace }] $result]
}

puts [format "%-15s %-24s %-7s %-17s %s" order start edges trace result]
puts [join $rows "\n"]
exit $failed
