add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# extent of the pixel memory columns from the core's left edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set columns_right $core_left
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x128" } {
    set columns_right [expr { max($columns_right, [[$inst getBBox] xMax]) }]
  }
}
set columns_width [expr { double($columns_right - $core_left) / $dbu }]

# rails, straps and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 carry nothing else, so they run at full width every 10 um. The memory columns
# draw about 2.1 W/mm2, so over them M9 is wider still and M7 runs at twice its pitch.
set dense_sets [expr { int(ceil($columns_width / 10.0)) }]
set coarse_offset [expr { 2.0 + 10.0 * $dense_sets }]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.0 -offset 2.0 \
  -number_of_straps [expr { 2 * $dense_sets }]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.0 -offset [expr { $coarse_offset + 2.0 }]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 3.0 -spacing 2.0 -pitch 10.0 -offset 1.5 \
  -number_of_straps $dense_sets
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $coarse_offset

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: M5 straps across the M4 supply pins
define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram_256x.*} -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.454
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
