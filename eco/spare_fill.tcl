foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_SPLICED_DEF)
source $::env(SPARE_LAYER_RC)
source $::env(SPARE_SCRIPTS)/common.tcl
set block [ord::get_db_block]

# fill and supplies
filler_placement -prefix FILLER_SPARE_ [fill_masters]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# opens and markers
source $::env(SPARE_ROUTER_HOOKS)
lassign [routing_faults $::env(SPARE_DRC)] opens markers
puts "spare fill: $opens wiring faults, $markers routing markers"
if { $opens > 0 || $markers > 0 } {
  error "$opens wiring faults and $markers routing markers"
}
write_db $::env(SPARE_OUT)
