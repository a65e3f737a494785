foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_spef $::env(FLOW_SPEF)
set corner $::env(FLOW_CORNER)
set mode_sdc $::env(FLOW_MODE_SDC)

# The mode's constraints count each port delay from the mean clock arrival at the registers,
# which a procedure of the sign-off installation finds. The view gives the same budgets as
# figures against the clock ports, with this corner's arrival at the chosen register taken in.
# It is timed from the views' own netlist and parasitics, as the reader of the view will.
set ::clock_tree_built 1
read_sdc $mode_sdc

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] } {
      return [list $clock $early $late]
    }
  }
  error "no rising clock arrival at [get_full_name $pin]"
}

# references by variable name
set source [open $mode_sdc]
set lines [split [read $source] "\n"]
close $source
set references {}
foreach line $lines {
  if { [regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock] } {
    set words [set $name]
    set at [lsearch -exact $words -reference_pin]
    if { $at < 0 } {
      error "$clock has no reference register, so the clock tree is not built"
    }
    lassign [clock_arrival [lindex $words [expr {$at + 1}]]] arrival_clock early late
    if { $arrival_clock ne $clock } {
      error "the reference register of $clock is clocked by $arrival_clock"
    }
    dict set references $name [list $clock $early $late [get_full_name [lindex $words [expr {$at + 1}]]]]
  }
}

# A reference register's late arrival counts in setup checks and its early arrival in hold
# checks, for inputs and outputs alike.
set view [open $::env(FLOW_SDC_VIEW).new w]
set budgets 0
foreach line $lines {
  if { [regexp {^# port budgets count from} $line] } {
    set budgets 1
    puts $view "# the routed clock tree"
    puts $view "set_propagated_clock \[all_clocks\]"
    puts $view ""
    puts $view "# port budgets against the clock ports at $corner, each the specification's budget with the"
    puts $view "# clock arrival at the registers' mean taken in (reference registers, early and late arrival in ps):"
    dict for {name reference} $references {
      lassign $reference clock early late pin
      puts $view "#   $clock at $pin, $early and $late"
    }
    continue
  }
  if { [regexp {^source } $line] || [regexp {\[at_mean_arrival } $line] } {
    continue
  }
  if { [regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.*)$} $line -> command kind name side budget ports] } {
    if { ![dict exists $references $name] } {
      error "no reference for \$$name in: $line"
    }
    lassign [dict get $references $name] clock early late
    if { $kind eq "input" } {
      set figure [expr {$budget + ($side eq "max" ? $late : $early)}]
    } else {
      set figure [expr {$budget - ($side eq "max" ? $late : $early)}]
    }
    puts $view [format "%s -clock %s -%s %.2f %s" $command $clock $side $figure $ports]
    continue
  }
  if { [regexp {at_mean_arrival|\{\*\}\$} $line] } {
    error "line not converted: $line"
  }
  puts $view $line
}
close $view
if { !$budgets } {
  error "$mode_sdc has no port budget section"
}
file rename -force $::env(FLOW_SDC_VIEW).new $::env(FLOW_SDC_VIEW)
puts "sdc view $::env(FLOW_SDC_VIEW) written"
