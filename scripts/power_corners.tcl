set out [open $::env(POWER_OUT).new w]

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DESIGN)
source $::env(POWER_RC)

# parasitics of this corner from the extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(POWER_RCX)
write_spef $::env(POWER_OUT).spef
read_spef $::env(POWER_OUT).spef

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# The workload's activity file sets one array entry a line and ends with the commands that
# apply it. The entries alone are read, as data in a safe interpreter, and set pin by pin.
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
set file [open $::env(POWER_ACTIVITY)]
while { [gets $file line] >= 0 } {
  if { [string match {set "::so::activity(*} $line] } {
    $reader eval $line
  }
}
close $file
array set activity [$reader eval {array get ::so::activity}]
interp delete $reader
if { ![array size activity] } {
  error "no activity in $::env(POWER_ACTIVITY)"
}

set per_unit [sta::time_ui_sta 1.0]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [get_property $port direction] eq "input" && [info exists activity($name)] } {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
  }
}
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if { [get_net -quiet -of_objects $pin] eq "" } {
    continue
  }
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if { [info exists activity($name)] } {
    incr annotated
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $per_unit}] -duty $duty
  }
}
puts $out "annotated $annotated $pins"

# memories, whose stated power is added per instance as the sign-off power check adds it
set memories {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if { [string match fakeram_* $master] } {
    dict incr memories $master
  }
}
dict for {master count} $memories {
  puts $out "memory $master $count"
}

# groups in mW
with_output_to_variable report {report_power -digits 6}
set groups 0
foreach line [split $report "\n"] {
  if { [regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $line -> group internal switching leakage total] } {
    puts $out [format "group %s %.6f %.6f %.6f %.6f" $group [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
      [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    incr groups
  }
}
if { $groups != 6 } {
  puts $report
  error "the power report gave $groups of its 6 rows"
}
puts $out "end"
close $out
file rename -force $::env(POWER_OUT).new $::env(POWER_OUT)
