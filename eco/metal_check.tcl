foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SPLICED_DEF)
source $::env(METAL_LAYER_RC)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# opens and markers
source $::env(METAL_ROUTER_HOOKS)
lassign [routing_faults $::env(METAL_DRC)] opens markers
puts "metal check: $opens wiring faults, $markers routing markers"
if { $opens > 0 || $markers > 0 } {
  error "$opens wiring faults and $markers routing markers"
}
write_db $::env(METAL_OUT)
