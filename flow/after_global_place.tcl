source $::env(FLOW_SCRIPTS)/release_channels.tcl
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
