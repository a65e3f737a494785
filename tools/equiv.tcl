set settings {top cdef_search lanes {} threads 4 budget 3600}
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} { error "equiv.tcl: expected key=value, got '$word'" }
    dict set settings $key $value
}
foreach key {out netlist libs rtl} {
    if {![dict exists $settings $key] || [dict get $settings $key] eq ""} { error "equiv.tcl: $key= is missing" }
}
set top [dict get $settings top]
set threads [dict get $settings threads]
set libs [lmap lib [dict get $settings libs] { file normalize $lib }]

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with inputs one below
set folder [file normalize [dict get $settings out]]
set inputs $folder/equiv
file delete -force $inputs
file mkdir $inputs

# reference from the RTL, without the scan outputs that stitching rewires
set reference [list gatesyn ref --top $top --threads $threads --remove-port scan_out \
    --findings $inputs/ref.findings -o $inputs/ref.v]
foreach lib $libs { lappend reference --lib $lib }
if {[dict get $settings lanes] ne ""} { lappend reference -G LANES=[dict get $settings lanes] }
exec {*}$reference {*}[dict get $settings rtl] >@stdout 2>@stderr

# the same outputs off a copy of the netlist
set source [open [dict get $settings netlist]]
set text [read $source]
close $source
if {![regsub {(module\s+\w+\s*\([^;]*?)\s*,\s*scan_out\s*([,)])} $text {\1\2} text]} {
    error "equiv.tcl: no scan_out port in [dict get $settings netlist]"
}
regsub {\moutput\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
set copy [open $inputs/net.v w]
puts -nonewline $copy $text
close $copy

set constants {scan_en: 0}

# a netlist whose registers are named by another synthesis needs the reset to pair them
set reset_lines ""
if {[dict exists $settings reset] && [dict get $settings reset] ne ""} {
    set reset_lines "\nreset: {[join [lmap pair [dict get $settings reset] { string map {= {: }} $pair }] {, }]}\nreset_cycles: 4"
}
set job [open $folder/equiv.yaml w]
puts $job "input_paths:
  - \['equiv/ref.v', 'equiv/ref.v.boxes'\]
  - \['equiv/net.v', 'equiv/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[[join [lmap lib $libs { format '%s' $lib }] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk', 'reg_clk'\]
control_rule: off
constants: {$constants}$reset_lines
hints: \['stages'\]
threads: $threads
budget_wall_s: [dict get $settings budget]
report_json: equiv/report.json
log_file: equiv/eqcheck.log"
close $job

# only exit 0 is a pass: 1 is a difference and 2 no answer
cd $folder
set status [catch {exec eqcheck --config equiv.yaml >@stdout 2>@stderr} message options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    puts stderr "equivalence check failed ([expr {$code eq "" ? $message : "exit $code"}])"
    exit 1
}
