[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 20
cover: mode cover
cover: depth 24
multiclock on
timeout 300

[engines]
smtbmc z3

[script]
read_slang --top perf_counters icg_cell.sv clock_gate.sv perf_counters.sv counters_checks.sv
read_verilog -formal -sv counters_env.sv
prep -top perf_counters_formal

[files]
icg_cell.sv
clock_gate.sv
perf_counters.sv
counters_checks.sv
counters_env.sv
