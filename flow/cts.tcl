# clock wires on the tree's own layer
set_wire_rc -clock -layer M5

# The tree is held to 45 ps at every pin at the slow corner, under the 60 ps that the
# clock check allows at each corner, with room for the routed wires and the kit update.
set_max_transition 45 -clock_path [all_clocks]

# Left on the clock while the tree is built, the memories' 25 fF clock pins add about 45 ps
# to the insertion delay of the whole tree. Their clock pins leave the clock here, and
# post_cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[$iterm getInst] isBlock] } {
        lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
          [get_name $clock] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "Memory clock pins off the tree: [llength $::memory_clock_pins]"
