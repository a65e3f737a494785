foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DESIGN)
set reports $::env(ECO_REPORTS)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
read_spef $reports/metal_${mode}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# the new paths: into and out of the spare flop, into the header bit, and the scan link after
# the flop
set flops [split [string trim [read [open $::env(METAL_FLOPS)]]] \n]
set header [get_pins -quiet {u_result.header[45]$_DFFE_PP_/D}]
set classes {}
foreach flop $flops {
  lappend classes "into $flop" [list -to [get_pins $flop/D]]
  lappend classes "scan into $flop" [list -to [get_pins $flop/SI]]
  lappend classes "from $flop" [list -from [get_cells $flop]]
}
lappend classes "into header bit 45" [list -to $header]

set out [open $reports/metal_paths_${mode}_$corner.txt w]
foreach {class arguments} $classes {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      error "no $delay path for $class in $mode mode"
    }
    set path [lindex $paths 0]
    set line [format "metal %s %s %-36s %-5s %7.1f  %s -> %s" $mode $corner $class \
      [expr { $delay eq "max" ? "setup" : "hold" }] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
}
close $out
