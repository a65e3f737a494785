foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DESIGN)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# memory power as the limits state it, in mW per master
set limits [open $::env(FLOW_LIMITS)]
set memory_power [dict create]
foreach line [split [read $limits] "\n"] {
  if { [regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master power] } {
    dict set memory_power $master $power
  }
}
close $limits
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $memory_power $master] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { [dict get $memory_power $master] / 1000.0 }]
  }
}

# The SoC's bumps feed each rail every 50 um. Cells switch at the timer's default activity
# until a workload gives the real one, so the figures are estimates.
set_pdnsim_net_voltage -net VDD -voltage $::env(FLOW_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 1.6
foreach net {VDD VSS} supply [list $::env(FLOW_VOLTAGE) 0.0] {
  set file $::env(FLOW_REPORTS)/drop_$net.csv
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $file

  # worst cell pin on the rail
  set worst 0.0
  set channel [open $file]
  gets $channel
  while { [gets $channel line] >= 0 } {
    lassign [split $line ,] inst pin layer x y voltage
    if { abs($voltage - $supply) > $worst } {
      set worst [expr { abs($voltage - $supply) }]
      set place "$inst at $x $y"
    }
  }
  close $channel
  puts [format "drop %s: %.1f mV, %.2f%% of the supply, worst at %s" $net [expr { 1000.0 * $worst }] \
    [expr { 100.0 * $worst / $::env(FLOW_VOLTAGE) }] $place]
}
