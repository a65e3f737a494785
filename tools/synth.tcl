set settings {top cdef_search lanes {} threads 4}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    dict set settings $key $value
}
foreach key {out sdc libs rtl} {
    if {![dict exists $settings $key] || [dict get $settings $key] eq ""} { error "synth.tcl: $key= is missing" }
}
set out [dict get $settings out]
set top [dict get $settings top]
file mkdir $out
set_thread_count [dict get $settings threads]

# slow corner, every Vt; the first library gives units and flops, the memories come last
read_liberty {*}[dict get $settings libs]

# stock dont_use list without the xp cells, which the design may use until the kit update bans them
set_dont_use {*x1p*_ASAP7* SDF* ICG*}

# DFFHQx4 has no scan twin, so registers must map to DFFHQN for scan to swap them for SDFH
set_dont_use {DFFHQx4*}

# registers take the first Vt, LVT, as in the stock flow
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# cells that a kit update bans, as a list of name patterns
if {[dict exists $settings banned] && [dict get $settings banned] ne ""} {
    set_dont_use [dict get $settings banned]
}

set parameters {}
if {[dict get $settings lanes] ne ""} { set parameters [list -parameter LANES=[dict get $settings lanes]] }
read_rtl -top $top {*}$parameters {*}[dict get $settings rtl]

# registers stay as the RTL names them, with the stored value and not its complement
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# port budgets count from the mean clock arrival at the registers, so the estimate leaves the tree's depth out
# at the ports, and it counts the BUFx4 that the flow puts at each port rather than the smallest buffer
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_L -figures {latency 0}

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# on the first whole RTL, max effort met the clock by the estimate where high missed it by 104 ps, in a minute
synthesize -effort max -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt

# counts as sign-off takes them: macros aside, and logic cells without buffers and ties
set cells 0
set logic 0
set flops 0
set area 0.0
set macro_area 0.0
set vts {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    set name [get_property $cell ref_name]
    incr cells
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt
    dict incr vts $vt
    if {![regexp {^(BUF|HB|TIE)} $name]} { incr logic }
    if {[string match DFF* $name]} { incr flops }
}

# the estimate of the layout, which FLOW-040 reports, rather than ideal clocks and fan-out wires
set estimate [open $out/estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set slack [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]

set report [open $out/counts.txt w]
puts $report [format "%-20s %s" lanes [expr {[dict get $settings lanes] eq "" ? "rtl" : [dict get $settings lanes]}]]
puts $report [format "%-20s %d" logic_cells $logic]
puts $report [format "%-20s %d" synth_cells $cells]
puts $report [format "%-20s %d" flops $flops]
puts $report [format "%-20s %.1f" cell_area_um2 $area]
puts $report [format "%-20s %.1f" macro_area_um2 $macro_area]
foreach {vt label} {L lvt R rvt SL slvt} {
    puts $report [format "%-20s %.1f" ${label}_pct [expr {100.0 * [dict get $vts $vt] / $cells}]]
}
puts $report [format "%-20s %.1f" slack_ps $slack]
puts $report [format "%-20s %.1f" ideal_slack_ps [worst_slack -max]]
close $report

# the netlist comes last, so that make sees no netlist from a run that failed
write_netlist $out/$top.v
