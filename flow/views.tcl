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
  write_verilog $views/$top.v
  write_def $views/$top.def

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  if { [info exists ::env(FLOW_OUTLINE_SHAPE)] && $::env(FLOW_OUTLINE_SHAPE) eq "rectangle" } {
    # the abstract covers the whole rectangular core on the signal layers
    if { [llength [$block getObstructions]] > 0 } {
      error "the rectangular outline has routing obstructions"
    }
    foreach level {1 2 3 4 5 6 7} {
      set layer [[$block getTech] findLayer M$level]
      odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }
  } else {
    # The abstract covers the L-shaped core on the signal layers and leaves the notch free for
    # the block beside it. The flow's routing obstructions over the notch give its corner, and
    # are taken out of this session, which is not saved.
    set notch_x ""
    set notch_y ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { $notch_x eq "" || [$box xMin] < $notch_x } {
        set notch_x [$box xMin]
      }
      if { $notch_y eq "" || [$box yMin] < $notch_y } {
        set notch_y [$box yMin]
      }
      odb::dbObstruction_destroy $obstruction
    }
    if { $notch_x eq "" } {
      error "no notch obstruction found"
    }
    foreach level {1 2 3 4 5 6 7} {
      set layer [[$block getTech] findLayer M$level]
      odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] $notch_y
      odb::dbObstruction_create $block $layer [$core xMin] $notch_y $notch_x [$core yMax]
    }
  }
  write_abstract_lef $views/$top.lef
}
