foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_DESIGN)
source $::env(FLOW_RC)
set views $::env(FLOW_VIEWS)
set corner $::env(FLOW_CORNER)
set top [[ord::get_db_block] getName]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# The timing view is written from the functional constraints without the driving cells,
# which would otherwise be counted into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# corner-free views, once
if { $::env(FLOW_WRITE_SHARED) } {
  write_abstract_lef $views/$top.lef
  write_verilog $views/$top.v
  write_def $views/$top.def
}
